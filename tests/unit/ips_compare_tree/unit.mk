# ==============================================================================
# unit.mk   Compare tree unit testbench
# ==============================================================================

COMPARE_UNIT_DIR   := $(UNIT_BUILD)/ips_compare_tree
COMPARE_UNIT_RTL   := rtl/ips_pkg.sv rtl/ips_clock_gate.sv rtl/ips_sram_64x256.sv rtl/sim/fakeram7_64x256.sv rtl/ips_cost_store.sv
COMPARE_UNIT_BENCH := tests/unit/ips_compare_tree/tb_ips_compare_tree.sv

UNIT_TARGETS += unit-ips_compare_tree unit-ips_compare_tree-broken

.PHONY: unit-ips_compare_tree
unit-ips_compare_tree:
	mkdir -p $(COMPARE_UNIT_DIR)
	$(UNIT_VERILATOR) --Mdir $(COMPARE_UNIT_DIR)/good --top-module tb_ips_compare_tree -o sim \
	  $(KIT_CELLS) $(COMPARE_UNIT_RTL) rtl/ips_compare_tree.sv $(COMPARE_UNIT_BENCH) > $(COMPARE_UNIT_DIR).build.log
	$(COMPARE_UNIT_DIR)/good/sim | tee $(COMPARE_UNIT_DIR)/run.log
	grep -q "^UNIT PASS" $(COMPARE_UNIT_DIR)/run.log

# The vectors come from the reference model
.PHONY: unit-ips_compare_tree-vectors
unit-ips_compare_tree-vectors:
	python3 tests/unit/ips_compare_tree/compare_vectors.py

# The bench must catch a 32x32 node at the picture edge that is not forced
# to split
.PHONY: unit-ips_compare_tree-broken
unit-ips_compare_tree-broken:
	mkdir -p $(COMPARE_UNIT_DIR)
	sed '/NODE_CROSSING: split32/s/1.b1/1'"'"'b0/' rtl/ips_compare_tree.sv > $(COMPARE_UNIT_DIR)/broken.sv
	! cmp -s rtl/ips_compare_tree.sv $(COMPARE_UNIT_DIR)/broken.sv
	$(UNIT_VERILATOR) --Mdir $(COMPARE_UNIT_DIR)/broken --top-module tb_ips_compare_tree -o sim \
	  $(KIT_CELLS) $(COMPARE_UNIT_RTL) $(COMPARE_UNIT_DIR)/broken.sv $(COMPARE_UNIT_BENCH) > $(COMPARE_UNIT_DIR).broken.log
	$(COMPARE_UNIT_DIR)/broken/sim > $(COMPARE_UNIT_DIR)/broken.log
	grep "^FAIL" $(COMPARE_UNIT_DIR)/broken.log | head -5
	grep -q "^UNIT FAIL" $(COMPARE_UNIT_DIR)/broken.log

# ==============================================================================
# unit.mk   Compare tree unit testbench, base and final revision
# ==============================================================================

COMPARE_UNIT_DIR   := $(UNIT_BUILD)/ips_compare_tree
COMPARE_UNIT_RTL   := rtl/ips_pkg.sv rtl/ips_clock_gate.sv rtl/ips_sram_64x256.sv rtl/sim/fakeram7_64x256.sv rtl/ips_cost_store.sv
COMPARE_UNIT_BENCH := tests/unit/ips_compare_tree/tb_ips_compare_tree.sv

UNIT_TARGETS += unit-ips_compare_tree unit-ips_compare_tree-broken

.PHONY: unit-ips_compare_tree
unit-ips_compare_tree:
	mkdir -p $(COMPARE_UNIT_DIR)
	for final in 0 1; do \
	  $(UNIT_VERILATOR) -GFINAL=$$final --Mdir $(COMPARE_UNIT_DIR)/final$$final --top-module tb_ips_compare_tree -o sim \
	    $(KIT_CELLS) $(COMPARE_UNIT_RTL) rtl/ips_compare_tree.sv $(COMPARE_UNIT_BENCH) > $(COMPARE_UNIT_DIR).build$$final.log && \
	  $(COMPARE_UNIT_DIR)/final$$final/sim | tee $(COMPARE_UNIT_DIR)/run$$final.log && \
	  grep -q "^UNIT PASS" $(COMPARE_UNIT_DIR)/run$$final.log || exit 1; \
	done

# The vectors come from the reference model
.PHONY: unit-ips_compare_tree-vectors
unit-ips_compare_tree-vectors:
	python3 tests/unit/ips_compare_tree/compare_vectors.py

# The bench must catch, in the base revision, a crossing 32x32 node that is
# not forced to split, and in the final revision, a left MPM at the CTU edge
# that ignores the previous CTU
.PHONY: unit-ips_compare_tree-broken
unit-ips_compare_tree-broken:
	mkdir -p $(COMPARE_UNIT_DIR)
	sed '/NODE_CROSSING: split32/s/1.b1/1'"'"'b0/' rtl/ips_compare_tree.sv > $(COMPARE_UNIT_DIR)/broken0.sv
	sed 's/previous_column\[left_line\]/INDEX_DC/' rtl/ips_compare_tree.sv > $(COMPARE_UNIT_DIR)/broken1.sv
	for final in 0 1; do \
	  ! cmp -s rtl/ips_compare_tree.sv $(COMPARE_UNIT_DIR)/broken$$final.sv && \
	  $(UNIT_VERILATOR) -GFINAL=$$final --Mdir $(COMPARE_UNIT_DIR)/broken$$final --top-module tb_ips_compare_tree -o sim \
	    $(KIT_CELLS) $(COMPARE_UNIT_RTL) $(COMPARE_UNIT_DIR)/broken$$final.sv $(COMPARE_UNIT_BENCH) > $(COMPARE_UNIT_DIR).broken$$final.log && \
	  { $(COMPARE_UNIT_DIR)/broken$$final/sim > $(COMPARE_UNIT_DIR)/broken$$final.log; true; } && \
	  grep "^FAIL" $(COMPARE_UNIT_DIR)/broken$$final.log | head -3 && \
	  grep -q "^UNIT FAIL" $(COMPARE_UNIT_DIR)/broken$$final.log || exit 1; \
	done

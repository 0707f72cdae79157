# ==============================================================================
# unit.mk   CTU control unit testbench, at 16 and at 8 lanes
# ==============================================================================

CONTROL_UNIT_DIR   := $(UNIT_BUILD)/ips_ctu_control
CONTROL_UNIT_RTL   := rtl/ips_pkg.sv rtl/ips_clock_gate.sv
CONTROL_UNIT_BENCH := tests/unit/ips_ctu_control/tb_ips_ctu_control.sv

UNIT_TARGETS += unit-ips_ctu_control unit-ips_ctu_control-broken

.PHONY: unit-ips_ctu_control
unit-ips_ctu_control:
	mkdir -p $(CONTROL_UNIT_DIR)
	for lanes in 16 8; do \
	  $(UNIT_VERILATOR) -GLANES=$$lanes --Mdir $(CONTROL_UNIT_DIR)/lanes$$lanes --top-module tb_ips_ctu_control -o sim \
	    $(KIT_CELLS) $(CONTROL_UNIT_RTL) rtl/ips_ctu_control.sv $(CONTROL_UNIT_BENCH) > $(CONTROL_UNIT_DIR).build$$lanes.log && \
	  $(CONTROL_UNIT_DIR)/lanes$$lanes/sim | tee $(CONTROL_UNIT_DIR)/run$$lanes.log && \
	  grep -q "^UNIT PASS" $(CONTROL_UNIT_DIR)/run$$lanes.log || exit 1; \
	done

# The bench must catch a search that starts one bottom-row copy early
.PHONY: unit-ips_ctu_control-broken
unit-ips_ctu_control-broken:
	mkdir -p $(CONTROL_UNIT_DIR)
	sed 's/(done_x > above_x)/(done_x >= above_x)/' rtl/ips_ctu_control.sv > $(CONTROL_UNIT_DIR)/broken.sv
	! cmp -s rtl/ips_ctu_control.sv $(CONTROL_UNIT_DIR)/broken.sv
	$(UNIT_VERILATOR) --Mdir $(CONTROL_UNIT_DIR)/broken --top-module tb_ips_ctu_control -o sim \
	  $(KIT_CELLS) $(CONTROL_UNIT_RTL) $(CONTROL_UNIT_DIR)/broken.sv $(CONTROL_UNIT_BENCH) > $(CONTROL_UNIT_DIR).broken.log
	$(CONTROL_UNIT_DIR)/broken/sim > $(CONTROL_UNIT_DIR)/broken.log
	grep "^FAIL" $(CONTROL_UNIT_DIR)/broken.log | head -5
	grep -q "^UNIT FAIL" $(CONTROL_UNIT_DIR)/broken.log

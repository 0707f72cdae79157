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

# The bench must catch a picture edge formed from the stale repair context and
# cost banks switched only when the compare starts
CONTROL_HANDOVER_BREAKS := 's/repair_edge <= edge_of(search_ctx)/repair_edge <= edge_of(repair_ctx)/' \
                           's/if (slot_state == SLOT_LINES) begin/if (slot_state == SLOT_COMPARE) begin/'

UNIT_TARGETS += unit-ips_ctu_control-broken-handover

.PHONY: unit-ips_ctu_control-broken-handover
unit-ips_ctu_control-broken-handover:
	mkdir -p $(CONTROL_UNIT_DIR)
	number=0; for edit in $(CONTROL_HANDOVER_BREAKS); do \
	  number=$$((number + 1)); \
	  sed "$$edit" rtl/ips_ctu_control.sv > $(CONTROL_UNIT_DIR)/handover$$number.sv; \
	  ! cmp -s rtl/ips_ctu_control.sv $(CONTROL_UNIT_DIR)/handover$$number.sv || exit 1; \
	  $(UNIT_VERILATOR) --Mdir $(CONTROL_UNIT_DIR)/handover$$number --top-module tb_ips_ctu_control -o sim \
	    $(KIT_CELLS) $(CONTROL_UNIT_RTL) $(CONTROL_UNIT_DIR)/handover$$number.sv $(CONTROL_UNIT_BENCH) \
	    > $(CONTROL_UNIT_DIR).handover$$number.log || exit 1; \
	  $(CONTROL_UNIT_DIR)/handover$$number/sim > $(CONTROL_UNIT_DIR)/handover$$number.log; \
	  grep "^FAIL" $(CONTROL_UNIT_DIR)/handover$$number.log | head -2; \
	  grep -q "^UNIT FAIL" $(CONTROL_UNIT_DIR)/handover$$number.log || exit 1; \
	done

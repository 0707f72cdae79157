# ==============================================================================
# unit.mk   SATD unit testbench
# ==============================================================================

SATD_UNIT_DIR   := $(UNIT_BUILD)/ips_satd4x4
SATD_UNIT_BENCH := tests/unit/ips_satd4x4/tb_ips_satd4x4.sv

UNIT_TARGETS += unit-ips_satd4x4 unit-ips_satd4x4-broken

.PHONY: unit-ips_satd4x4
unit-ips_satd4x4:
	mkdir -p $(SATD_UNIT_DIR)
	iverilog -g2012 -o $(SATD_UNIT_DIR)/sim $(SATD_UNIT_BENCH) rtl/ips_satd4x4.sv
	cd tests/unit/ips_satd4x4 && vvp -n $(abspath $(SATD_UNIT_DIR))/sim | tee $(abspath $(SATD_UNIT_DIR))/run.log
	grep -q "^[0-9]* passed, 0 failed" $(SATD_UNIT_DIR)/run.log

# The bench must catch a wrong sign in the first column butterfly
.PHONY: unit-ips_satd4x4-broken
unit-ips_satd4x4-broken:
	mkdir -p $(SATD_UNIT_DIR)
	sed 's/row_done\[2\]\[column\] - row_done\[3\]\[column\]/row_done[2][column] + row_done[3][column]/' \
	  rtl/ips_satd4x4.sv > $(SATD_UNIT_DIR)/broken.sv
	! cmp -s rtl/ips_satd4x4.sv $(SATD_UNIT_DIR)/broken.sv
	iverilog -g2012 -o $(SATD_UNIT_DIR)/broken $(SATD_UNIT_BENCH) $(SATD_UNIT_DIR)/broken.sv
	cd tests/unit/ips_satd4x4 && vvp -n $(abspath $(SATD_UNIT_DIR))/broken > $(abspath $(SATD_UNIT_DIR))/broken.log
	grep "^ERROR" $(SATD_UNIT_DIR)/broken.log | head -4
	grep -q "^0 passed, 1 failed" $(SATD_UNIT_DIR)/broken.log

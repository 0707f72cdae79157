# ==============================================================================
# unit.mk   Reset order of the configuration crossing
# ==============================================================================

CONFIG_UNIT_DIR    := $(UNIT_BUILD)/ips_config_sync
CONFIG_UNIT_RTL    := rtl/ips_sync.sv rtl/ips_reset_sync.sv rtl/ips_clock_gate.sv rtl/ips_ring_node.sv
CONFIG_UNIT_BENCH  := tests/unit/ips_config_sync/tb_ips_config_sync.sv
CONFIG_UNIT_ORDERS := core_first ring_first ring_late together

UNIT_TARGETS += unit-ips_config_sync unit-ips_config_sync-order-broken

# One run for each power-up order, since each starts from unknown flops
.PHONY: unit-ips_config_sync
unit-ips_config_sync:
	mkdir -p $(CONFIG_UNIT_DIR)
	iverilog -g2012 -o $(CONFIG_UNIT_DIR)/sim $(KIT_CELLS) $(CONFIG_UNIT_RTL) rtl/ips_config_sync.sv $(CONFIG_UNIT_BENCH)
	@status=0; for order in $(CONFIG_UNIT_ORDERS); do \
	  vvp -n $(CONFIG_UNIT_DIR)/sim +order=$$order > $(CONFIG_UNIT_DIR)/$$order.log; \
	  grep -E "^(FAIL|UNIT)" $(CONFIG_UNIT_DIR)/$$order.log; \
	  grep -q "^UNIT PASS" $(CONFIG_UNIT_DIR)/$$order.log || status=1; \
	done; exit $$status

# A core that takes the ring as released whenever it leaves its own reset
# must load an unknown configuration when rst_n rises first
.PHONY: unit-ips_config_sync-order-broken
unit-ips_config_sync-order-broken:
	mkdir -p $(CONFIG_UNIT_DIR)
	sed 's/\.data_in  (ring_rst_n)/.data_in  (1'"'"'b1)/' rtl/ips_config_sync.sv > $(CONFIG_UNIT_DIR)/broken.sv
	! cmp -s rtl/ips_config_sync.sv $(CONFIG_UNIT_DIR)/broken.sv
	iverilog -g2012 -o $(CONFIG_UNIT_DIR)/broken $(KIT_CELLS) $(CONFIG_UNIT_RTL) $(CONFIG_UNIT_DIR)/broken.sv $(CONFIG_UNIT_BENCH)
	vvp -n $(CONFIG_UNIT_DIR)/broken +order=core_first > $(CONFIG_UNIT_DIR)/broken.log
	grep "^FAIL" $(CONFIG_UNIT_DIR)/broken.log | head -5
	grep -q "^UNIT FAIL" $(CONFIG_UNIT_DIR)/broken.log

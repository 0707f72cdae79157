# ==============================================================================
# unit.mk   Ring node and configuration crossing unit testbench
# ==============================================================================

RING_UNIT_DIR   := $(UNIT_BUILD)/ips_ring_node
RING_UNIT_RTL   := rtl/ips_sync.sv rtl/ips_reset_sync.sv rtl/ips_clock_gate.sv rtl/ips_config_sync.sv
RING_UNIT_BENCH := tests/unit/ips_ring_node/tb_ips_ring_node.sv

UNIT_TARGETS += unit-ips_ring_node unit-ips_ring_node-broken unit-ips_config_sync-broken

.PHONY: unit-ips_ring_node
unit-ips_ring_node:
	mkdir -p $(RING_UNIT_DIR)
	iverilog -g2012 -o $(RING_UNIT_DIR)/sim $(KIT_CELLS) $(RING_UNIT_RTL) rtl/ips_ring_node.sv $(RING_UNIT_BENCH)
	vvp -n $(RING_UNIT_DIR)/sim | tee $(RING_UNIT_DIR)/run.log
	grep -q "^UNIT PASS" $(RING_UNIT_DIR)/run.log

# The bench must catch a toggle that does not flip at the release of the ring
# reset. The core reloads after a ring reset without it, so the bench checks
# the toggle itself.
.PHONY: unit-ips_ring_node-broken
unit-ips_ring_node-broken:
	mkdir -p $(RING_UNIT_DIR)
	sed 's/if (commit || !released)/if (commit)/' rtl/ips_ring_node.sv > $(RING_UNIT_DIR)/broken.sv
	! cmp -s rtl/ips_ring_node.sv $(RING_UNIT_DIR)/broken.sv
	iverilog -g2012 -o $(RING_UNIT_DIR)/broken $(KIT_CELLS) $(RING_UNIT_RTL) $(RING_UNIT_DIR)/broken.sv $(RING_UNIT_BENCH)
	vvp -n $(RING_UNIT_DIR)/broken > $(RING_UNIT_DIR)/broken.log
	grep "^FAIL" $(RING_UNIT_DIR)/broken.log | head -5
	grep -q "^UNIT FAIL" $(RING_UNIT_DIR)/broken.log

# The bench must also catch a toggle synchronizer that the core reset clears,
# which misses a commit that lands on the first load after the reset
.PHONY: unit-ips_config_sync-broken
unit-ips_config_sync-broken:
	mkdir -p $(RING_UNIT_DIR)
	sed 's/\.data_in  (committed_toggle)/.data_in  (committed_toggle \& rst_n)/' rtl/ips_config_sync.sv > $(RING_UNIT_DIR)/broken_sync.sv
	! cmp -s rtl/ips_config_sync.sv $(RING_UNIT_DIR)/broken_sync.sv
	iverilog -g2012 -o $(RING_UNIT_DIR)/broken_sync $(KIT_CELLS) rtl/ips_sync.sv rtl/ips_reset_sync.sv rtl/ips_clock_gate.sv $(RING_UNIT_DIR)/broken_sync.sv rtl/ips_ring_node.sv $(RING_UNIT_BENCH)
	vvp -n $(RING_UNIT_DIR)/broken_sync > $(RING_UNIT_DIR)/broken_sync.log
	grep "^FAIL" $(RING_UNIT_DIR)/broken_sync.log | head -5
	grep -q "^UNIT FAIL" $(RING_UNIT_DIR)/broken_sync.log

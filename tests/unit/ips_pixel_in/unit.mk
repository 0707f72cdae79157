# ==============================================================================
# unit.mk   Pixel port unit testbench
# ==============================================================================

PIXEL_UNIT_DIR   := $(UNIT_BUILD)/ips_pixel_in
PIXEL_UNIT_RTL   := rtl/ips_pkg.sv rtl/ips_clock_gate.sv
PIXEL_UNIT_BENCH := tests/unit/ips_pixel_in/tb_ips_pixel_in.sv

UNIT_TARGETS += unit-ips_pixel_in unit-ips_pixel_in-broken

.PHONY: unit-ips_pixel_in
unit-ips_pixel_in:
	mkdir -p $(PIXEL_UNIT_DIR)
	$(UNIT_VERILATOR) --Mdir $(PIXEL_UNIT_DIR)/good --top-module tb_ips_pixel_in -o sim \
	  $(KIT_CELLS) $(PIXEL_UNIT_RTL) rtl/ips_pixel_in.sv $(PIXEL_UNIT_BENCH) > $(PIXEL_UNIT_DIR).build.log
	$(PIXEL_UNIT_DIR)/good/sim | tee $(PIXEL_UNIT_DIR)/run.log
	grep -q "^UNIT PASS" $(PIXEL_UNIT_DIR)/run.log

# The bench must catch a pixel write that ignores the release count
.PHONY: unit-ips_pixel_in-broken
unit-ips_pixel_in-broken:
	mkdir -p $(PIXEL_UNIT_DIR)
	sed 's/({1.b0, tile_granted} < release_count)/1'"'"'b1/' rtl/ips_pixel_in.sv > $(PIXEL_UNIT_DIR)/broken.sv
	! cmp -s rtl/ips_pixel_in.sv $(PIXEL_UNIT_DIR)/broken.sv
	$(UNIT_VERILATOR) --Mdir $(PIXEL_UNIT_DIR)/broken --top-module tb_ips_pixel_in -o sim \
	  $(KIT_CELLS) $(PIXEL_UNIT_RTL) $(PIXEL_UNIT_DIR)/broken.sv $(PIXEL_UNIT_BENCH) > $(PIXEL_UNIT_DIR).broken.log
	$(PIXEL_UNIT_DIR)/broken/sim > $(PIXEL_UNIT_DIR)/broken.log
	grep "^FAIL" $(PIXEL_UNIT_DIR)/broken.log | head -5
	grep -q "^UNIT FAIL" $(PIXEL_UNIT_DIR)/broken.log

# ==============================================================================
# unit.mk   Reconstructed port and decision port unit testbench
# ==============================================================================

RECON_UNIT_DIR   := $(UNIT_BUILD)/ips_recon_in
RECON_UNIT_RTL   := rtl/ips_pkg.sv rtl/ips_clock_gate.sv rtl/ips_sram_64x256.sv \
                    rtl/sim/fakeram7_64x256.sv rtl/ips_decision_out.sv
RECON_UNIT_BENCH := tests/unit/ips_recon_in/tb_ips_recon_in.sv
RECON_UNIT_SEEDS := 1 2 3 4 5 6 7 8

UNIT_TARGETS += unit-ips_recon_in unit-ips_recon_in-broken

# Every seed runs all pictures, one reset in mid-traffic and the copy stalls
.PHONY: unit-ips_recon_in
unit-ips_recon_in:
	mkdir -p $(RECON_UNIT_DIR)
	$(UNIT_VERILATOR) -j 2 --Mdir $(RECON_UNIT_DIR)/good --top-module tb_ips_recon_in -o sim \
	  $(KIT_CELLS) $(RECON_UNIT_RTL) rtl/ips_recon_in.sv $(RECON_UNIT_BENCH) > $(RECON_UNIT_DIR).build.log 2>&1
	for seed in $(RECON_UNIT_SEEDS); do \
	  $(RECON_UNIT_DIR)/good/sim +seed=$$seed | tee $(RECON_UNIT_DIR)/run$$seed.log; \
	  grep -q "^1 passed, 0 failed" $(RECON_UNIT_DIR)/run$$seed.log || exit 1; \
	done

# The bench must catch a received-block count that survives into the next
# CTU of the same parity, records that land in the wrong macro, and a next
# record announced for every beat
RECON_UNIT_BROKEN := "s/nb_next\[parity\] <= '0;/nb_next[parity] <= nb_next[parity];/" \
                     's/assign beat_macro = beat_tile\[2\] ^ beat_tile\[3\];/assign beat_macro = beat_tile[2];/' \
                     's/assign fresh_next_valid = accept & head_tile\[1:0\] == 2.b11;/assign fresh_next_valid = accept;/'

.PHONY: unit-ips_recon_in-broken
unit-ips_recon_in-broken:
	mkdir -p $(RECON_UNIT_DIR)
	index=0; for edit in $(RECON_UNIT_BROKEN); do \
	  index=$$((index + 1)); \
	  sed "$$edit" rtl/ips_recon_in.sv > $(RECON_UNIT_DIR)/broken$$index.sv; \
	  ! cmp -s rtl/ips_recon_in.sv $(RECON_UNIT_DIR)/broken$$index.sv || exit 1; \
	  $(UNIT_VERILATOR) -j 2 --Mdir $(RECON_UNIT_DIR)/broken$$index --top-module tb_ips_recon_in -o sim \
	    $(KIT_CELLS) $(RECON_UNIT_RTL) $(RECON_UNIT_DIR)/broken$$index.sv $(RECON_UNIT_BENCH) \
	    > $(RECON_UNIT_DIR).broken$$index.log 2>&1 || exit 1; \
	  $(RECON_UNIT_DIR)/broken$$index/sim +seed=1 > $(RECON_UNIT_DIR)/broken$$index.log; \
	  grep "^ERROR" $(RECON_UNIT_DIR)/broken$$index.log | head -3; \
	  grep -q "^0 passed, 1 failed" $(RECON_UNIT_DIR)/broken$$index.log || exit 1; \
	done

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

# The bench must catch received-block flags that survive into the next CTU
# of the same parity
.PHONY: unit-ips_recon_in-broken
unit-ips_recon_in-broken:
	mkdir -p $(RECON_UNIT_DIR)
	sed 's/nb_done\[parity\] <= block_done;/nb_done[parity] <= nb_done[parity] | block_done;/' \
	  rtl/ips_recon_in.sv > $(RECON_UNIT_DIR)/broken.sv
	! cmp -s rtl/ips_recon_in.sv $(RECON_UNIT_DIR)/broken.sv
	$(UNIT_VERILATOR) -j 2 --Mdir $(RECON_UNIT_DIR)/broken --top-module tb_ips_recon_in -o sim \
	  $(KIT_CELLS) $(RECON_UNIT_RTL) $(RECON_UNIT_DIR)/broken.sv $(RECON_UNIT_BENCH) > $(RECON_UNIT_DIR).broken.log 2>&1
	$(RECON_UNIT_DIR)/broken/sim +seed=1 > $(RECON_UNIT_DIR)/broken.log
	grep "^ERROR" $(RECON_UNIT_DIR)/broken.log | head -4
	grep -q "^0 passed, 1 failed" $(RECON_UNIT_DIR)/broken.log

# ==============================================================================
# unit.mk   Repair unit testbench, base and final revision
# ==============================================================================

REPAIR_UNIT_DIR     := $(UNIT_BUILD)/ips_repair
REPAIR_UNIT_VECTORS := tests/unit/ips_repair/vectors
REPAIR_UNIT_RTL     := rtl/ips_pkg.sv rtl/ips_clock_gate.sv rtl/ips_satd4x4.sv \
                       rtl/ips_repair_walk.sv rtl/ips_repair_block.sv rtl/ips_repair_gather.sv \
                       rtl/ips_repair_rate.sv rtl/ips_repair.sv
REPAIR_UNIT_BENCH   := tests/unit/ips_repair/tb_ips_repair.sv
REPAIR_UNIT_BUILD   := $(UNIT_VERILATOR) -j 2 --top-module tb_ips_repair -o sim

UNIT_TARGETS += unit-ips_repair unit-ips_repair-broken unit-ips_repair-model

# Each case lists its own options; the final case runs the final revision.
# The bench prints UNIT PASS only when every decision matched and every 8x8
# unit met the latency bound. A case in the misses file must instead fail on
# repair latency alone, with exactly the listed worst latency.
REPAIR_UNIT_MISSES := tests/unit/ips_repair/misses.txt

# repair_unit_verdict(case name, log, misses file)
define repair_unit_verdict
	figure=$$(awk -v name=$(1) '$$1 == name { print $$2 }' $(3)); \
	if [ -z "$$figure" ]; then \
	  grep -q "^UNIT PASS" $(2); \
	else \
	  grep -q "^UNIT FAIL" $(2) && ! grep "^FAIL" $(2) | grep -v "repair latency" \
	    && grep -q "latency of 8x8 units: worst $$figure," $(2) \
	    && echo "listed miss: case $(1), worst repair latency $$figure cycles against 24"; \
	fi
endef

.PHONY: unit-ips_repair
unit-ips_repair:
	mkdir -p $(REPAIR_UNIT_DIR)
	for final in 0 1; do \
	  $(REPAIR_UNIT_BUILD) -GFINAL=$$final --Mdir $(REPAIR_UNIT_DIR)/final$$final $(KIT_CELLS) \
	    $(REPAIR_UNIT_RTL) rtl/ips_repair_candidate.sv $(REPAIR_UNIT_BENCH) > $(REPAIR_UNIT_DIR)/build$$final.log 2>&1 || exit 1; \
	done
	for folder in $(REPAIR_UNIT_VECTORS)/*/; do \
	  name=$$(basename $$folder); \
	  options=$$(cat $$folder/case.txt); \
	  final=0; case "$$options" in *final=1*) final=1;; esac; \
	  echo "case $$name"; \
	  $(REPAIR_UNIT_DIR)/final$$final/sim +case=$$folder $$options | tee $(REPAIR_UNIT_DIR)/$$name.log | grep -v "^- "; \
	  $(call repair_unit_verdict,$$name,$(REPAIR_UNIT_DIR)/$$name.log,$(REPAIR_UNIT_MISSES)) || exit 1; \
	done

# The bench reference, which adds its own noise to the reconstruction, must
# agree with the project model on the model's own pictures and units
.PHONY: unit-ips_repair-model
unit-ips_repair-model:
	python3 tests/unit/ips_repair/model_check.py

# Vectors are committed; this rebuilds them from the reference and shows any change
.PHONY: unit-ips_repair-vectors
unit-ips_repair-vectors:
	python3 tests/unit/ips_repair/repair_reference.py --out $(REPAIR_UNIT_VECTORS)
	git diff --stat -- $(REPAIR_UNIT_VECTORS)

# The bench must catch an interpolation that truncates instead of rounding,
# and a listed miss must fail once its figure is not the one measured
.PHONY: unit-ips_repair-broken
unit-ips_repair-broken: unit-ips_repair
	mkdir -p $(REPAIR_UNIT_DIR)/broken
	awk '$$1 == "stalls" { $$2 = $$2 - 1 } 1' $(REPAIR_UNIT_MISSES) > $(REPAIR_UNIT_DIR)/broken/misses.txt
	! cmp -s $(REPAIR_UNIT_MISSES) $(REPAIR_UNIT_DIR)/broken/misses.txt
	! { $(call repair_unit_verdict,stalls,$(REPAIR_UNIT_DIR)/stalls.log,$(REPAIR_UNIT_DIR)/broken/misses.txt); }
	sed 's/carry   = 13.d1 << (FRACTION - 1);/carry   = 13'"'"'d0 << (FRACTION - 1);/' \
	  rtl/ips_repair_candidate.sv > $(REPAIR_UNIT_DIR)/broken/ips_repair_candidate.sv
	! cmp -s rtl/ips_repair_candidate.sv $(REPAIR_UNIT_DIR)/broken/ips_repair_candidate.sv
	$(REPAIR_UNIT_BUILD) --Mdir $(REPAIR_UNIT_DIR)/broken $(KIT_CELLS) $(REPAIR_UNIT_RTL) \
	  $(REPAIR_UNIT_DIR)/broken/ips_repair_candidate.sv $(REPAIR_UNIT_BENCH) > $(REPAIR_UNIT_DIR)/broken/build.log 2>&1
	$(REPAIR_UNIT_DIR)/broken/sim +case=$(REPAIR_UNIT_VECTORS)/mixed $$(cat $(REPAIR_UNIT_VECTORS)/mixed/case.txt) \
	  > $(REPAIR_UNIT_DIR)/broken/run.log
	grep "^FAIL" $(REPAIR_UNIT_DIR)/broken/run.log | head -3
	grep -q "^UNIT FAIL" $(REPAIR_UNIT_DIR)/broken/run.log

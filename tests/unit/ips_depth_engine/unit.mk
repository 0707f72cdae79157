# ==============================================================================
# unit.mk   Depth engine unit testbench, LANES 16 and 8
# ==============================================================================

ENGINE_UNIT_DIR     := $(UNIT_BUILD)/ips_depth_engine
ENGINE_UNIT_VECTORS := tests/unit/ips_depth_engine/vectors
ENGINE_UNIT_RTL     := rtl/ips_pkg.sv rtl/ips_clock_gate.sv rtl/ips_satd4x4.sv rtl/ips_engine_satd_half.sv \
                       rtl/ips_engine_reference.sv rtl/ips_engine_predict.sv rtl/ips_engine_cost.sv \
                       rtl/ips_depth_engine.sv rtl/ips_search_store.sv rtl/ips_search_engines.sv
ENGINE_UNIT_BENCH   := tests/unit/ips_depth_engine/ICGx1_ASAP7_75t_R.sv \
                       tests/unit/ips_depth_engine/tb_ips_depth_engine.sv
ENGINE_UNIT_FLAGS   := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                       -Wno-TIMESCALEMOD -Wno-INITIALDLY --top-module tb_ips_depth_engine

UNIT_TARGETS += unit-ips_depth_engine unit-ips_depth_engine-broken

# The bench prints "N passed, 0 failed" only when every cost word matched
.PHONY: unit-ips_depth_engine
unit-ips_depth_engine:
	mkdir -p $(ENGINE_UNIT_DIR)
	for lanes in 16 8; do \
	  verilator $(ENGINE_UNIT_FLAGS) -GLANES=$$lanes --Mdir $(ENGINE_UNIT_DIR)/lanes$$lanes -o sim \
	    $(ENGINE_UNIT_RTL) $(ENGINE_UNIT_BENCH) > $(ENGINE_UNIT_DIR)/build$$lanes.log 2>&1 || exit 1; \
	  $(ENGINE_UNIT_DIR)/lanes$$lanes/sim +vectors=$(ENGINE_UNIT_VECTORS) | tee $(ENGINE_UNIT_DIR)/run$$lanes.log; \
	  grep -q "^[0-9]* passed, 0 failed" $(ENGINE_UNIT_DIR)/run$$lanes.log || exit 1; \
	done

# Vectors are committed; this rebuilds them from the reference and shows any change
.PHONY: unit-ips_depth_engine-vectors
unit-ips_depth_engine-vectors:
	cd tests/unit/ips_depth_engine && python3 engine_vectors.py vectors
	git diff --stat -- $(ENGINE_UNIT_VECTORS)

# The bench must catch the corner of the lower left 32x32 unit taken one row
# too high, which only units at x = 0 in the lower half of the CTU see
.PHONY: unit-ips_depth_engine-broken
unit-ips_depth_engine-broken:
	mkdir -p $(ENGINE_UNIT_DIR)/broken
	sed 's/left_corner <= row\[7\]\[31:24\]/left_corner <= row[7][23:16]/' \
	  rtl/ips_search_store.sv > $(ENGINE_UNIT_DIR)/broken/ips_search_store.sv
	! cmp -s rtl/ips_search_store.sv $(ENGINE_UNIT_DIR)/broken/ips_search_store.sv
	verilator $(ENGINE_UNIT_FLAGS) -GLANES=8 --Mdir $(ENGINE_UNIT_DIR)/broken -o sim \
	  $(filter-out rtl/ips_search_store.sv,$(ENGINE_UNIT_RTL)) $(ENGINE_UNIT_DIR)/broken/ips_search_store.sv \
	  $(ENGINE_UNIT_BENCH) > $(ENGINE_UNIT_DIR)/broken/build.log 2>&1
	$(ENGINE_UNIT_DIR)/broken/sim +vectors=$(ENGINE_UNIT_VECTORS) > $(ENGINE_UNIT_DIR)/broken/run.log
	grep "^ERROR" $(ENGINE_UNIT_DIR)/broken/run.log | head -4
	grep -q "^0 passed, 1 failed" $(ENGINE_UNIT_DIR)/broken/run.log

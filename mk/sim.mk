# sim targets

# REFERENCE MODEL AND ENGINE UNIT BENCH
SRAM_MODELS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ENGINE_SRAMS    := $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
VERILATOR       ?= verilator
VERILATOR_JOBS  ?= 2
VERILATOR_BENCH  = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(VERILATOR_JOBS)
MODEL_BUILD     := $(BUILD)/model
MODEL_TEST      := +incdir+model model/munia_model_pkg.sv model/tests/munia_model_selftest.sv
ENGINE_SEEDS    ?= 1 2 3 4
ENGINE_SIM_SEED ?= 1

.PHONY: model-test engine-bench

# The flipped parity bit is a bad input that the self-test must reject.
model-test:
	@mkdir -p $(MODEL_BUILD)
	$(VERILATOR_BENCH) --top munia_model_selftest -Mdir $(MODEL_BUILD)/selftest $(MODEL_TEST) \
	  > $(MODEL_BUILD)/selftest_build.log 2>&1
	$(MODEL_BUILD)/selftest/Vmunia_model_selftest +seed=1 > $(MODEL_BUILD)/selftest.log 2>&1
	grep -qx 'BENCH PASS' $(MODEL_BUILD)/selftest.log
	! $(MODEL_BUILD)/selftest/Vmunia_model_selftest +seed=1 +bad_parity > $(MODEL_BUILD)/selftest_bad.log 2>&1
	grep -qx 'BENCH FAIL' $(MODEL_BUILD)/selftest_bad.log
	$(SIM_RUN) $(SIM_FLAGS) $(MODEL_TEST) $(SIM_TOP_FLAG) munia_model_selftest $(SIM_SEED_FLAG) 1 +seed=1 \
	  > $(MODEL_BUILD)/selftest_sim.log 2>&1
	grep -qx 'BENCH PASS' $(MODEL_BUILD)/selftest_sim.log
	! $(SIM_RUN) $(SIM_FLAGS) $(MODEL_TEST) $(SIM_TOP_FLAG) munia_model_selftest $(SIM_SEED_FLAG) 1 +seed=1 +bad_parity \
	  > $(MODEL_BUILD)/selftest_sim_bad.log 2>&1
	grep -qx 'BENCH FAIL' $(MODEL_BUILD)/selftest_sim_bad.log
	@echo "model self-test: passes on good input, fails on a flipped parity bit, in both simulators"

# +wrong_sample hands the model one wrong sample, which the bench must report.
engine-bench:
	@mkdir -p $(MODEL_BUILD)
	$(VERILATOR_BENCH) --top engine_tb -Mdir $(MODEL_BUILD)/engine $(ENGINE_SRAMS) -f tb/engine_tb.f \
	  > $(MODEL_BUILD)/engine_build.log 2>&1
	for seed in $(ENGINE_SEEDS); do \
	  $(MODEL_BUILD)/engine/Vengine_tb +seed=$$seed > $(MODEL_BUILD)/engine_seed$$seed.log 2>&1; \
	  grep -qx 'BENCH PASS' $(MODEL_BUILD)/engine_seed$$seed.log \
	    || { grep -m 3 MISMATCH $(MODEL_BUILD)/engine_seed$$seed.log; echo "engine bench: seed $$seed failed"; exit 1; }; \
	done
	! $(MODEL_BUILD)/engine/Vengine_tb +seed=1 +wrong_sample > $(MODEL_BUILD)/engine_wrong_sample.log 2>&1
	grep -qx 'BENCH FAIL' $(MODEL_BUILD)/engine_wrong_sample.log
	$(SIM_RUN) $(SIM_FLAGS) $(ENGINE_SRAMS) -f tb/engine_tb.f $(SIM_TOP_FLAG) engine_tb \
	  $(SIM_SEED_FLAG) $(ENGINE_SIM_SEED) +seed=$(ENGINE_SIM_SEED) > $(MODEL_BUILD)/engine_sim.log 2>&1 \
	  || { grep -m 3 MISMATCH $(MODEL_BUILD)/engine_sim.log; exit 1; }
	grep -qx 'BENCH PASS' $(MODEL_BUILD)/engine_sim.log
	@echo "engine bench: seeds $(ENGINE_SEEDS) and the simulator pass, the wrong sample is caught"

# TOP-LEVEL BENCH
# Every run of tb/bench.json in Verilator, built as sign-off builds it, and in the simulator, where the random-start
# runs draw the core's state. +bad_reference gives the model one wrong sample, which the bench must report.
BENCH_BUILD   := $(BUILD)/bench
BENCH_MODELS  := tb/kit_cells.sv $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v
BENCH_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES  = $(BENCH_MODELS) $(BENCH_RTL) -f tb/munia_tb.f
VERILATOR_TOP  = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                 -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
                 -j $(VERILATOR_JOBS)
BENCH_VERILATED := $(BENCH_BUILD)/verilator/vbench

.PHONY: bench bench-verilator bench-sim

bench: bench-verilator bench-sim

bench-verilator:
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR_TOP) --top munia_tb -Mdir $(BENCH_BUILD)/verilator -o vbench $(BENCH_SOURCES) \
	  > $(BENCH_BUILD)/verilator_build.log 2>&1
	tb/bench_runs.sh $(BENCH_BUILD)/verilator_runs "" -- $(BENCH_VERILATED) +verilator+seed+1
	$(BENCH_VERILATED) +verilator+seed+1 +test=workload +bad_reference=70 +period_ns=7.142 \
	  > $(BENCH_BUILD)/bad_reference.log 2>&1 || true
	grep -q '^BENCH FAIL' $(BENCH_BUILD)/bad_reference.log
	@echo "top-level bench: every run passes in Verilator, and a wrong reference sample is caught"

bench-sim:
	tb/bench_runs.sh $(BENCH_BUILD)/sim_runs "$(call SIM_RANDOM_START,1)" -- \
	  $(SIM_RUN) $(SIM_BENCH_FLAGS) $(BENCH_SOURCES) $(SIM_TOP_FLAG) munia_tb $(SIM_SEED_FLAG) 1
	@echo "top-level bench: every run passes in the simulator"

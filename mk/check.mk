# LANDING CHECKS
# The README's test command. Each step fails the build on its own.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-descriptions ci-function ci-own ci-layout ci-equiv ci-early

ci: ci-descriptions ci-function ci-own ci-layout ci-equiv ci-early
	@echo "ci: 6 passed, 0 failed"

# The ECO's descriptions name the patched copy, so it is made first.
ci-descriptions: eco-src eco3-src
	python3 scripts/design_json.py --check

# From the RTL freeze on, the core's bench runs with coverage. ECO 1's bench runs on its patched copy in sign-off's
# build, ECO 3's in the simulator, after sign-off's check of its description, to stay within CI's time.
ci-function: chip-views eco-src eco3-src
	signoff run signoff/munia_chip.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_chip_function
	signoff run signoff/munia_core.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_core_function
	signoff run signoff/munia_core_eco.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_core_eco_function
	signoff run signoff/munia_core_eco3.toml -j $(THREADS) --only lock,design --out $(SIGNOFF_OUT)/ci_core_eco3_function
	$(MAKE) eco3-bench-sim

ci-own: model-test engine-bench own-grid-current-bad own-clock-slew-bad own-utilization-bad own-antenna-bad decap-figures-bad \
        coupling-bound-test coupling-bound-bad

# Release 1.0's core through placement, and the synthesis of ECO 3's patched RTL.
ci-layout: place pnr-ci eco3-synth

ci-equiv: place
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/6_place.v EQUIV_DIR=$(BUILD)/core/equiv_place

ci-early: place chip-views chip-early
	signoff run signoff/munia_core.toml --early $(PNR_DIR)/6_place.def --out $(SIGNOFF_OUT)/ci_core_early

# FULL SIGN-OFF
# Every layout from a clean checkout to GDS first: both levels of release 1.0, then ECO 1 on release 1.0's core and
# its chip, ECO 2 on ECO 1's core and its chip, and ECO 3 on ECO 2's core and its chip. Then release 1.0's runs (the
# core's before the chip's, then the project's own checks), ECO 1's (signoff-eco), ECO 2's (signoff-eco2) and ECO 3's
# (signoff-eco3), which share no file and go side by side under make -j. Last, the crosstalk bound's failing cases on
# the three older layouts; they run even when a sign-off run or an own check has failed, and that failure then
# decides. Implementation 2 (mk/impl2.mk, mk/impl2_signoff.mk) is not part of it.
# SIGNOFF_FLAGS=--release gives every level the release bars.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-layouts signoff-release
signoff:
	$(MAKE) signoff-layouts
	$(MAKE) -k signoff-release signoff-eco signoff-eco2 signoff-eco3 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"; \
	  echo $$? > $(BUILD)/signoff.status
	$(MAKE) own-crosstalk-bad
	@exit $$(cat $(BUILD)/signoff.status)

signoff-layouts: $(PNR_DIR)/final.gds $(VIEW_FILES) $(CHIP_PNR_DIR)/final.gds $(CHIP_VIEWS)/bondpad_70x70_slow.lib \
    $(CHIP_SYNTH_NETLIST) eco-layouts eco2-layouts eco3-layouts

signoff-release:
	$(MAKE) signoff-core SIGNOFF_CORE_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) chip-signoff SIGNOFF_CHIP_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) own-checks
	$(MAKE) clock-figures
	$(MAKE) timing-reports

# OWN CHECKS
# Scripts of our own for what sign-off does not measure. Each prints PASS, FAIL or N/A on its last line. A miss on
# the design's own files stands in signoff/pending under a key of its own until the check passes again, and each
# check is shown to fail once on a bad input by its *-bad target.
OWN_DIR       := $(BUILD)/own
OWN_NETLIST   ?= $(firstword $(wildcard $(PNR_DIR)/final.v) $(PNR_DIR)/6_place.v)
OWN_DEF       ?= $(firstword $(wildcard $(PNR_DIR)/final.def) $(PNR_DIR)/6_place.def)
PENDING       := signoff/pending
OWN_KEY_PREFIX ?=
GATE_BENCH_DIR ?= tb/gate
CELL_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS   := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
                 $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v
# OWN_TOP = munia_chip runs the benches on the chip's netlist, whose OWN_NETLIST then names the core's netlist too.
OWN_TOP       ?= munia_core
TOP_MODELS     = $(if $(filter munia_chip,$(OWN_TOP)),+define+DUT_MODULE=munia_chip +define+CORE=dut.u_core \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v $(GATE_BENCH_DIR)/bondpad_70x70.v)
GATE_SIM       = $(SIM_RUN) $(SIM_GATE_FLAGS) +incdir+$(GATE_BENCH_DIR) $(GATE_MODELS) $(TOP_MODELS)
SLEW_SDCS     := constraints/munia_core.sdc constraints/munia_chip.sdc
CORE_SIGNOFF  := $(SIGNOFF_OUT)/munia_core
CHIP_SIGNOFF  := $(SIGNOFF_OUT)/munia_chip
CHIP_DEF      ?= $(CHIP_PNR_DIR)/final.def

# $(call own_record,KEY,LOG,REASON): the log's last verdict line decides (the simulator may print its warning
# summary after the bench's verdict); a log without one fails. A miss sets the row KEY of the pending list to
# REASON and fails the recipe; a pass or N/A removes the row. OWN_KEY_PREFIX goes in front of every key, so that
# the checks on another layout keep rows of their own.
define own_record
last="$$(grep -E '^(PASS|FAIL|N/A|BENCH PASS|BENCH FAIL)' $(2) | tail -n 1)"; echo "$${last:-no verdict line in $(2)}"; \
case "$$last" in \
  PASS*|N/A*|"BENCH PASS") python3 scripts/pending.py $(PENDING) $(OWN_KEY_PREFIX)$(1) ;; \
  *) python3 scripts/pending.py $(PENDING) $(OWN_KEY_PREFIX)$(1) "$(3)"; exit 1 ;; \
esac
endef

.PHONY: own-crosstalk own-crosstalk-bad own-checks own-checks-bad own-scan own-scan-chip own-scan-bad own-capture own-capture-chip own-capture-bad own-capture-decided-bad own-reset-x own-reset-x-bad own-bist own-bist-chip own-bist-bad own-utilization-bad own-io-drop own-io-drop-bad own-flat-timing-bad \
        own-flat-timing own-clock-slew own-clock-slew-bad own-utilization own-grid-current own-grid-current-core \
        own-grid-current-chip own-grid-current-bad own-antenna own-antenna-core own-antenna-chip own-antenna-bad \
        coupling-bound-test coupling-bound-bad

own-checks: own-scan own-scan-chip own-capture own-capture-chip own-reset-x own-bist own-bist-chip own-utilization own-flat-timing own-clock-slew own-grid-current own-io-drop own-antenna

own-checks-bad: own-scan-bad own-capture-bad own-capture-decided-bad own-reset-x-bad own-bist-bad own-clock-slew-bad own-grid-current-bad own-utilization-bad own-io-drop-bad own-flat-timing-bad own-crosstalk-bad own-antenna-bad clock-figures-bad timing-reports-bad

# SCAN SHIFT
# Each chain's length comes from the layout's DEF; the netlist must shift a pattern through it in exactly as many
# cycles of the 25 MHz scan clock. SCAN_NAME names the folder and SCAN_KEY the pending key; own-scan-chip shifts
# through the chip's pads, on the chip's final netlist with the core's.
SCAN_NAME ?= scan
SCAN_KEY  ?= own_scan_chains
SCAN_DIR   = $(OWN_DIR)/$(SCAN_NAME)
own-scan:
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(OWN_DEF) --order $(SCAN_DIR)/chains.txt --plusargs $(SCAN_DIR)/chains.plusargs \
	  > $(SCAN_DIR)/scan.log 2>&1 \
	  && $(GATE_SIM) $(OWN_NETLIST) $(GATE_BENCH_DIR)/scan_shift_tb.sv $(SIM_TOP_FLAG) scan_shift_tb $(SIM_SEED_FLAG) 1 \
	  $$(cat $(SCAN_DIR)/chains.plusargs) >> $(SCAN_DIR)/scan.log 2>&1 || true
	@grep '^scan' $(SCAN_DIR)/scan.log || true
	@$(call own_record,$(SCAN_KEY),$(SCAN_DIR)/scan.log,$$(grep -m1 '^FAIL\|^FIGURE' $(SCAN_DIR)/scan.log | sed 's/^FIGURE scan_chain_lengths/shifted in/') against the layout's $$(sed 's/.*=//' $(SCAN_DIR)/chains.plusargs | tr '\n' ' ')registers; see $(SCAN_DIR)/scan.log)

own-scan-chip:
	$(MAKE) own-scan OWN_TOP=munia_chip SCAN_NAME=scan_chip SCAN_KEY=own_scan_chip OWN_NETLIST="$(CHIP_PNR_DIR)/final.v $(OWN_NETLIST)"

# The second register of chain 0 takes its scan data from the first one's source, so the netlist's chain is one
# register shorter than the DEF says.
own-scan-bad: own-scan
	@mkdir -p $(OWN_DIR)/scan_bad
	python3 scripts/netlist_fault.py $(OWN_NETLIST) $(OWN_DIR)/scan_bad/netlist.v --pin SCD \
	  --instance '$(shell sed -n 3p $(OWN_DIR)/scan/chains.txt | awk '{print $$2}')' \
	  --net-of '$(shell sed -n 2p $(OWN_DIR)/scan/chains.txt | awk '{print $$2}')'
	$(GATE_SIM) $(OWN_DIR)/scan_bad/netlist.v $(GATE_BENCH_DIR)/scan_shift_tb.sv $(SIM_TOP_FLAG) scan_shift_tb $(SIM_SEED_FLAG) 1 \
	  $$(cat $(OWN_DIR)/scan/chains.plusargs) > $(OWN_DIR)/scan_bad/scan.log 2>&1 || true
	@grep '^scan shift: chain 0' $(OWN_DIR)/scan_bad/scan.log
	@test "$$(tail -n 1 $(OWN_DIR)/scan_bad/scan.log)" = "BENCH FAIL" \
	  || { echo "own-scan-bad: the shortened chain passed"; exit 1; }
	@echo "own-scan-bad: the shortened chain fails as it must"

# SCAN CAPTURE
# Random states go into the chains, one clock pulse runs with scan_en low, and every unloaded bit is compared with
# the next state of the netlist before scan (CAPTURE_REFERENCE), whose registers have the same names and are forced
# to the same state.
# A bit that the reference leaves unknown because it depends on an SRAM capture register (on no chain) is counted
# and not compared. CAPTURE_NAME names the folder and the pending key.
CAPTURE_NAME     ?= capture
CAPTURE_PATTERNS ?= 32
CAPTURE_REFERENCE ?= $(SYNTH_NETLIST)
CAPTURE_REFERENCE_SIM = $(SIM_RUN) $(SIM_GATE_FLAGS) +incdir+$(GATE_BENCH_DIR) $(GATE_MODELS)
CAPTURE_LIBERTY  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(call capture_run,FOLDER,MAP_OPTIONS): the chain map from the DEF, the reference run, the decision of its unknown
# bits from the cell functions (scripts/capture_decide.py), then the run on the stitched netlist, all into
# FOLDER/capture.log.
# A bit that the reference leaves unknown but that is the same for every state of the registers off the chains is
# decided and compared in a second pass, in which the bench sets those registers to random states.
define capture_run
@mkdir -p $(1)
python3 scripts/scan_chains.py $(OWN_DEF) --order $(1)/chains.txt > $(1)/capture.log 2>&1 \
  && python3 scripts/capture_map.py $(1)/chains.txt $(lastword $(OWN_NETLIST)) $(1)/capture_map.svh $(2) >> $(1)/capture.log 2>&1 \
  && $(CAPTURE_REFERENCE_SIM) +incdir+$(1) +define+CAPTURE_REFERENCE $(CAPTURE_REFERENCE) $(GATE_BENCH_DIR)/scan_capture_tb.sv \
     $(SIM_TOP_FLAG) scan_capture_tb $(SIM_SEED_FLAG) 1 +patterns=$(CAPTURE_PATTERNS) +expected=$(1)/expected.txt \
     >> $(1)/capture.log 2>&1 \
  && python3 scripts/capture_decide.py $(1)/chains.txt $(CAPTURE_REFERENCE) $(CAPTURE_LIBERTY) $(1)/expected.txt \
     $(1)/decided.txt $(2) >> $(1)/capture.log 2>&1 \
  && $(GATE_SIM) +incdir+$(1) $(OWN_NETLIST) $(GATE_BENCH_DIR)/scan_capture_tb.sv $(SIM_TOP_FLAG) scan_capture_tb $(SIM_SEED_FLAG) 1 \
     +patterns=$(CAPTURE_PATTERNS) +expected=$(1)/expected.txt +decided=$(1)/decided.txt >> $(1)/capture.log 2>&1 || true
@grep '^scan capture\|^capture map\|^capture decide\|^FAIL' $(1)/capture.log | head -n 24 || true
endef

own-capture:
	$(call capture_run,$(OWN_DIR)/$(CAPTURE_NAME))
	@$(call own_record,own_$(CAPTURE_NAME),$(OWN_DIR)/$(CAPTURE_NAME)/capture.log,$$(grep -m1 '^FAIL\|^scan capture: [0-9]' $(OWN_DIR)/$(CAPTURE_NAME)/capture.log); see $(OWN_DIR)/$(CAPTURE_NAME)/capture.log)

own-capture-chip:
	$(MAKE) own-capture OWN_TOP=munia_chip CAPTURE_NAME=capture_chip OWN_NETLIST="$(CHIP_PNR_DIR)/final.v $(OWN_NETLIST)"

# Chain 1 reversed in the map puts the reference's next state on the wrong registers.
own-capture-bad:
	$(call capture_run,$(OWN_DIR)/capture_bad,--reverse-chain 1)
	@test "$$(grep -E '^(BENCH PASS|BENCH FAIL)' $(OWN_DIR)/capture_bad/capture.log | tail -n 1)" = "BENCH FAIL" \
	  && grep -q '^scan capture: pattern [0-9]* chain 1 position [0-9]* u_' $(OWN_DIR)/capture_bad/capture.log \
	  || { echo "own-capture-bad: the reversed chain passed"; exit 1; }
	@echo "own-capture-bad: the reversed chain fails on named registers as it must"

# One decided bit's value flipped must fail the second pass, on the register it names.
own-capture-decided-bad:
	@mkdir -p $(OWN_DIR)/capture_decided_bad
	cp $(OWN_DIR)/$(CAPTURE_NAME)/capture_map.svh $(OWN_DIR)/$(CAPTURE_NAME)/expected.txt $(OWN_DIR)/capture_decided_bad/
	awk 'NR == 1 { $$4 = 1 - $$4 } { print }' $(OWN_DIR)/$(CAPTURE_NAME)/decided.txt > $(OWN_DIR)/capture_decided_bad/decided.txt
	$(GATE_SIM) +incdir+$(OWN_DIR)/capture_decided_bad $(OWN_NETLIST) $(GATE_BENCH_DIR)/scan_capture_tb.sv $(SIM_TOP_FLAG) \
	  scan_capture_tb $(SIM_SEED_FLAG) 1 +patterns=$(CAPTURE_PATTERNS) +expected=$(OWN_DIR)/capture_decided_bad/expected.txt \
	  +decided=$(OWN_DIR)/capture_decided_bad/decided.txt > $(OWN_DIR)/capture_decided_bad/capture.log 2>&1 || true
	@test "$$(grep -E '^(BENCH PASS|BENCH FAIL)' $(OWN_DIR)/capture_decided_bad/capture.log | tail -n 1)" = "BENCH FAIL" \
	  && grep -F " $$(awk 'NR == 1 { print $$5 }' $(OWN_DIR)/capture_decided_bad/decided.txt): expected " \
	     $(OWN_DIR)/capture_decided_bad/capture.log | grep -q '^scan capture: pattern .* (decided), unloaded' \
	  || { echo "own-capture-decided-bad: the flipped decided bit passed"; exit 1; }
	@echo "own-capture-decided-bad: the flipped decided bit fails on its register as it must"

# UNKNOWN OUTPUTS AFTER RESET
own-reset-x:
	@mkdir -p $(OWN_DIR)/reset_x
	$(GATE_SIM) $(OWN_NETLIST) $(GATE_BENCH_DIR)/reset_x_tb.sv $(SIM_TOP_FLAG) reset_x_tb $(SIM_SEED_FLAG) 1 \
	  > $(OWN_DIR)/reset_x/reset_x.log 2>&1 || true
	@grep '^reset x' $(OWN_DIR)/reset_x/reset_x.log | head -20 || true
	@$(call own_record,own_reset_unknown,$(OWN_DIR)/reset_x/reset_x.log,$$(grep -m1 'samples of the control outputs' $(OWN_DIR)/reset_x/reset_x.log | cut -d: -f2-) after the chip reset; see $(OWN_DIR)/reset_x/reset_x.log)

# The register behind bist_done loses its reset, so the output stays unknown after the chip reset.
own-reset-x-bad:
	@mkdir -p $(OWN_DIR)/reset_x_bad
	python3 scripts/netlist_fault.py $(OWN_NETLIST) $(OWN_DIR)/reset_x_bad/netlist.v --instance 'u_bist.done_q*' \
	  --pin RESET_B --net "1'b1"
	$(GATE_SIM) $(OWN_DIR)/reset_x_bad/netlist.v $(GATE_BENCH_DIR)/reset_x_tb.sv $(SIM_TOP_FLAG) reset_x_tb $(SIM_SEED_FLAG) 1 \
	  > $(OWN_DIR)/reset_x_bad/reset_x.log 2>&1 || true
	@grep -m 3 '^reset x' $(OWN_DIR)/reset_x_bad/reset_x.log
	@test "$$(tail -n 1 $(OWN_DIR)/reset_x_bad/reset_x.log)" = "BENCH FAIL" && grep -q 'bist_done is unknown' $(OWN_DIR)/reset_x_bad/reset_x.log \
	  || { echo "own-reset-x-bad: the unreset bist_done passed"; exit 1; }
	@echo "own-reset-x-bad: the unreset bist_done fails as it must"

# MEMORY BIST
# The clean run, then one A_DOUT bit of each two-port macro stuck at 0 and at 1, which must fail that macro alone.
# BIST_NAME names the folder and the pending key; own-bist-chip runs the same bench at the chip's pads, on the chip's
# final netlist with the core's.
BIST_NAME ?= bist
own-bist:
	@mkdir -p $(OWN_DIR)/$(BIST_NAME)
	$(GATE_SIM) $(OWN_NETLIST) $(GATE_BENCH_DIR)/bist_tb.sv $(SIM_TOP_FLAG) bist_tb $(SIM_SEED_FLAG) 1 \
	  > $(OWN_DIR)/$(BIST_NAME)/bist.log 2>&1 || true
	@grep '^bist' $(OWN_DIR)/$(BIST_NAME)/bist.log || true
	@$(call own_record,own_$(BIST_NAME),$(OWN_DIR)/$(BIST_NAME)/bist.log,$$(grep -m1 '^FIGURE bist_runs_wrong' $(OWN_DIR)/$(BIST_NAME)/bist.log | cut -d' ' -f3) of 19 runs wrong and the clean run took $$(grep -m1 '^FIGURE bist_cycles' $(OWN_DIR)/$(BIST_NAME)/bist.log | cut -d' ' -f3) cycles; see $(OWN_DIR)/$(BIST_NAME)/bist.log)

own-bist-chip:
	$(MAKE) own-bist OWN_TOP=munia_chip BIST_NAME=bist_chip OWN_NETLIST="$(CHIP_PNR_DIR)/final.v $(OWN_NETLIST)"

# A capture register of coef0 has its data pin tied low, so the clean run must report coef0.
own-bist-bad:
	@mkdir -p $(OWN_DIR)/bist_bad
	python3 scripts/netlist_fault.py $(OWN_NETLIST) $(OWN_DIR)/bist_bad/netlist.v \
	  --instance 'u_engine.u_coef0.rd_data[5]*' --pin D --net "1'b0"
	$(GATE_SIM) $(OWN_DIR)/bist_bad/netlist.v $(GATE_BENCH_DIR)/bist_tb.sv $(SIM_TOP_FLAG) bist_tb $(SIM_SEED_FLAG) 1 +runs=clean \
	  > $(OWN_DIR)/bist_bad/bist.log 2>&1 || true
	@grep '^bist' $(OWN_DIR)/bist_bad/bist.log
	@test "$$(tail -n 1 $(OWN_DIR)/bist_bad/bist.log)" = "BENCH FAIL" && grep -q 'BIST_RESULT 00000001' $(OWN_DIR)/bist_bad/bist.log \
	  || { echo "own-bist-bad: the stuck capture register passed"; exit 1; }
	@echo "own-bist-bad: the stuck capture register fails coef0 as it must"

# FLAT TIMING
# Both levels' final netlists and parasitics from their sign-off runs, every mode at the slow and fast corners.
own-flat-timing:
	@mkdir -p $(OWN_DIR)/flat
	FLAT_LOG_DIR=$(OWN_DIR)/flat FLAT_CHIP_NETLIST=$(CHIP_SIGNOFF)/layout/final.v FLAT_CORE_NETLIST=$(CORE_SIGNOFF)/layout/final.v \
	  FLAT_CHIP_SPEF_DIR=$(CHIP_SIGNOFF)/parasitics FLAT_CORE_SPEF_DIR=$(CORE_SIGNOFF)/parasitics \
	  sta -no_init -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat/flat.log 2>&1 || true
	@grep -A 8 '^mode ' $(OWN_DIR)/flat/flat.log || true
	@$(call own_record,own_flat_timing,$(OWN_DIR)/flat/flat.log,$$(tail -n 1 $(OWN_DIR)/flat/flat.log | sed 's/^FAIL [^:]*: //'))

# The chip's constraints with 3 ns more setup uncertainty on clk must fail.
own-flat-timing-bad:
	@mkdir -p $(OWN_DIR)/flat_bad
	FLAT_LOG_DIR=$(OWN_DIR)/flat_bad FLAT_CHIP_SDC=tests/cases/flat_timing/tight_clock.sdc \
	  FLAT_CHIP_NETLIST=$(CHIP_SIGNOFF)/layout/final.v FLAT_CORE_NETLIST=$(CORE_SIGNOFF)/layout/final.v \
	  FLAT_CHIP_SPEF_DIR=$(CHIP_SIGNOFF)/parasitics FLAT_CORE_SPEF_DIR=$(CORE_SIGNOFF)/parasitics \
	  sta -no_init -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat_bad/flat.log 2>&1 || true
	@tail -n 1 $(OWN_DIR)/flat_bad/flat.log
	@grep -q '^FAIL flat timing: setup -' $(OWN_DIR)/flat_bad/flat.log \
	  || { echo "own-flat-timing-bad: the tight clock passed"; exit 1; }

# CROSSTALK BOUND
# Both levels' final netlists and sign-off's parasitics, every mode at the slow and fast corners, once as sign-off
# times them, once with each coupling capacitance counted twice on late arrivals and not at all on early ones, and
# once so on parasitics in which scripts/coupling_bound.py has moved each neighbour's part of the ground capacitance,
# at every spacing that the extraction rules tabulate, into coupling (built in the run's extended/ folder from
# sign-off's parasitics, its layout's DEF and the rules, read at run time). The bound must hold; the tables list the
# clock nets and the worst paths' nets with their coupling.
XTALK_JOBS ?= 4
XTALK_RULES    := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
XTALK_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
XTALK_CORNERS  := slow_1p08V_125C fast_1p32V_m40C
# $(call crosstalk_extend,RUN_DIR,LEVEL,SIGNOFF_DIR)
define crosstalk_extend
mkdir -p $(1)/extended/$(2); \
for corner in $(XTALK_CORNERS); do \
  (cd scripts && python3 coupling_bound.py --spef $(abspath $(3))/parasitics/$$corner.spef --def $(abspath $(3))/layout/final.def \
    --rules $(XTALK_RULES) --tech-lef $(XTALK_TECH_LEF) --out $(abspath $(1))/extended/$(2)/$$corner.spef \
    --pairs $(abspath $(1))/extended/$(2)/$$corner.pairs --explain net1062) > $(1)/extended/$(2)/$$corner.log 2>&1 \
  || { rm -f $(1)/extended/$(2)/$$corner.spef; echo "FAIL crosstalk bound: extended parasitics of the $(2), $$corner: see $(1)/extended/$(2)/$$corner.log" >> $(1)/extend.log; }; \
done
endef
define crosstalk_run
mkdir -p $(1)
rm -f $(1)/extend.log
$(call crosstalk_extend,$(1),core,$(2))
$(call crosstalk_extend,$(1),chip,$(3))
XTALK_LOG_DIR=$(1) XTALK_JOBS=$(XTALK_JOBS) XTALK_CHIP_NETLIST=$(3)/layout/final.v XTALK_CORE_NETLIST=$(2)/layout/final.v \
  XTALK_CHIP_SPEF_DIR=$(3)/parasitics XTALK_CORE_SPEF_DIR=$(2)/parasitics \
  XTALK_EXT_CHIP_SPEF_DIR=$(1)/extended/chip XTALK_EXT_CORE_SPEF_DIR=$(1)/extended/core \
  sta -no_init -exit scripts/crosstalk_bound.tcl > $(1)/bound.log 2>&1 || true
if [ -s $(1)/extend.log ]; then cat $(1)/extend.log >> $(1)/bound.log; fi
python3 scripts/crosstalk_nets.py $(1)/core.func.slow_1p08V_125C.bound.nets --spef $(2)/parasitics/slow_1p08V_125C.spef \
  --def $(2)/layout/final.def > $(1)/nets_core.txt 2>&1 || echo "FAIL crosstalk nets: see $(1)/nets_core.txt" >> $(1)/bound.log
python3 scripts/crosstalk_nets.py $(1)/chip.func.slow_1p08V_125C.bound.nets --spef $(3)/parasitics/slow_1p08V_125C.spef \
  --spef $(2)/parasitics/slow_1p08V_125C.spef=u_core --def $(3)/layout/final.def --def $(2)/layout/final.def=u_core \
  > $(1)/nets_chip.txt 2>&1 || echo "FAIL crosstalk nets: see $(1)/nets_chip.txt" >> $(1)/bound.log
python3 scripts/crosstalk_nets.py $(1)/core.func.slow_1p08V_125C.extended.nets --spef $(1)/extended/core/slow_1p08V_125C.spef \
  --def $(2)/layout/final.def > $(1)/nets_core_extended.txt 2>&1 \
  || echo "FAIL crosstalk nets: see $(1)/nets_core_extended.txt" >> $(1)/bound.log
sed -n '/^setup and hold/,/^$$/p' $(1)/bound.log
head -n 1 $(1)/nets_core.txt $(1)/nets_chip.txt $(1)/nets_core_extended.txt
endef

own-crosstalk:
	@$(call crosstalk_run,$(OWN_DIR)/crosstalk,$(CORE_SIGNOFF),$(CHIP_SIGNOFF))
	@$(call own_record,own_crosstalk,$(OWN_DIR)/crosstalk/bound.log,$$(tail -n 1 $(OWN_DIR)/crosstalk/bound.log | sed 's/^FAIL [^:]*: //')$$(grep -q '^FAIL crosstalk bound: bound: met; extended: ' $(OWN_DIR)/crosstalk/bound.log && echo '; cause: coupling at spacings beyond the smallest distance of the extraction rules, which file it as ground, on clock and data nets (runs/crosstalk-2.rst)'))

# Release 1.0's and ECO 1's layouts, whose metal the crosstalk ECO mends, must fail the bound on the traceback's
# release_nibble paths. ECO 2's layouts meet the bound but must miss the extended bound on the core, and on nothing
# else, which implementation 2's shields mend.
define crosstalk_bad
$(call crosstalk_run,$(OWN_DIR)/crosstalk_bad/$(1),$(2),$(3))
tail -n 1 $(OWN_DIR)/crosstalk_bad/$(1)/bound.log
grep -q '^MISS core func slow_1p08V_125C bound setup -' $(OWN_DIR)/crosstalk_bad/$(1)/bound.log \
  && grep -q '^xtalk endpoint max -[0-9.]* u_decoder.u_traceback.release_nibble' $(OWN_DIR)/crosstalk_bad/$(1)/core.func.slow_1p08V_125C.bound.log \
  && grep -q '^MISS core func slow_1p08V_125C extended setup -' $(OWN_DIR)/crosstalk_bad/$(1)/bound.log \
  && grep -q '^xtalk endpoint max -[0-9.]* u_decoder.u_traceback.release_nibble' $(OWN_DIR)/crosstalk_bad/$(1)/core.func.slow_1p08V_125C.extended.log \
  || { echo "own-crosstalk-bad: the $(1) layout did not fail the bound and the extended bound on release_nibble"; exit 1; }
endef

define crosstalk_extended_bad
$(call crosstalk_run,$(OWN_DIR)/crosstalk_bad/$(1),$(2),$(3))
tail -n 1 $(OWN_DIR)/crosstalk_bad/$(1)/bound.log
grep -q '^MISS core func slow_1p08V_125C extended setup -' $(OWN_DIR)/crosstalk_bad/$(1)/bound.log \
  && ! grep -q '^MISS .* bound ' $(OWN_DIR)/crosstalk_bad/$(1)/bound.log \
  && grep -q '^FAIL crosstalk bound: bound: met; extended: ' $(OWN_DIR)/crosstalk_bad/$(1)/bound.log \
  && test "$$(grep -c '^FAIL' $(OWN_DIR)/crosstalk_bad/$(1)/bound.log)" = 1 \
  || { echo "own-crosstalk-bad: the $(1) layout did not meet the bound and miss the extended bound alone"; exit 1; }
endef

own-crosstalk-bad:
	@$(call crosstalk_bad,release,$(SIGNOFF_OUT)/munia_core,$(SIGNOFF_OUT)/munia_chip)
	@$(call crosstalk_bad,eco1,$(SIGNOFF_OUT)/munia_core_eco,$(SIGNOFF_OUT)/munia_chip_eco)
	@$(call crosstalk_extended_bad,eco2,$(SIGNOFF_OUT)/munia_core_eco2,$(SIGNOFF_OUT)/munia_chip_eco2)
	@echo "own-crosstalk-bad: release 1.0's and ECO 1's layouts fail the bound, and ECO 2's the extended bound, as they must"

# EXTENDED COUPLING CASE
# Four nets on Metal3 and Metal2 beside a VSS stripe, written by the case's make_case.py into the build folder, whose
# added coupling is worked by hand from the rules in the case's expected.txt. Net c has less ground than its added
# coupling, so its section takes the clamp.
COUPLING_CASE := tests/cases/coupling_bound
COUPLING_DIR  := $(BUILD)/tests/coupling_bound
COUPLING_FILES := $(COUPLING_DIR)/case
# $(call coupling_bound_run,NAME,SPEF,DEF)
define coupling_bound_run
(cd scripts && python3 coupling_bound.py --spef $(abspath $(2)) --def $(abspath $(3)) --rules $(XTALK_RULES) \
  --tech-lef $(XTALK_TECH_LEF) --out $(abspath $(COUPLING_DIR))/$(1).spef --pairs $(abspath $(COUPLING_DIR))/$(1).pairs) \
  > $(COUPLING_DIR)/$(1).log 2>&1
endef

coupling-bound-test:
	@mkdir -p $(COUPLING_DIR)
	@rm -f $(COUPLING_DIR)/case.spef $(COUPLING_DIR)/case.pairs
	@python3 $(COUPLING_CASE)/make_case.py $(COUPLING_FILES)
	@$(call coupling_bound_run,case,$(COUPLING_FILES)/case.spef,$(COUPLING_FILES)/case.def) \
	  || { cat $(COUPLING_DIR)/case.log; echo "FAIL coupling bound case: the generator stopped"; exit 1; }
	@python3 $(COUPLING_CASE)/compare.py --expected $(COUPLING_CASE)/expected.txt --pairs $(COUPLING_DIR)/case.pairs \
	  --input-spef $(COUPLING_FILES)/case.spef --output-spef $(COUPLING_DIR)/case.spef

# A coupling value given as a triplet, which the generator does not read, a path that goes on past a via onto the
# via's other layer, a file in FF and a hand figure raised by 10% must each fail with their own message.
# $(call coupling_bad_case,NAME,SPEF,DEF,WHAT,MESSAGE)
define coupling_bad_case
if $(call coupling_bound_run,$(1),$(2),$(3)); then echo "coupling-bound-bad: $(4) passed"; exit 1; fi; \
tail -n 1 $(COUPLING_DIR)/$(1).log; \
grep -q $(5) $(COUPLING_DIR)/$(1).log || { echo "coupling-bound-bad: $(4) did not stop the generator"; exit 1; }
endef

coupling-bound-bad: coupling-bound-test
	@$(call coupling_bad_case,unparsed_cap,$(COUPLING_FILES)/unparsed_cap.spef,$(COUPLING_FILES)/case.def,the unparsed *CAP line,\
	  "^coupling bound: .*unparsed line '5 \*1:2 \*3:1 0.001:0.0011:0.0012'")
	@$(call coupling_bad_case,after_via,$(COUPLING_FILES)/case.spef,$(COUPLING_FILES)/after_via.def,the path past a via,\
	  '^net geometry: net a goes on after a via')
	@sed 's/^\*C_UNIT 1 PF/*C_UNIT 1 FF/' $(COUPLING_FILES)/case.spef > $(COUPLING_FILES)/unit_ff.spef
	@$(call coupling_bad_case,unit_ff,$(COUPLING_FILES)/unit_ff.spef,$(COUPLING_FILES)/case.def,the unit in FF,\
	  '^coupling bound: .*gives no capacitance unit in PF')
	@awk '$$1 == "pair" && $$2 == "a" && $$3 == "b" { $$4 *= 1.1 } 1' $(COUPLING_CASE)/expected.txt > $(COUPLING_DIR)/expected_off.txt
	@if python3 $(COUPLING_CASE)/compare.py --expected $(COUPLING_DIR)/expected_off.txt --pairs $(COUPLING_DIR)/case.pairs \
	  --input-spef $(COUPLING_FILES)/case.spef --output-spef $(COUPLING_DIR)/case.spef > $(COUPLING_DIR)/compare_off.log 2>&1; then \
	  echo "coupling-bound-bad: the figure 10% off passed"; exit 1; fi
	@grep -m1 '^FAIL' $(COUPLING_DIR)/compare_off.log || true
	@grep -q '^FAIL coupling bound case: pair a b ' $(COUPLING_DIR)/compare_off.log \
	  || { echo "coupling-bound-bad: the figure 10% off did not fail on the pair a b"; exit 1; }
	@echo "coupling-bound-bad: the unparsed line, the path past a via, the unit in FF and the figure 10% off fail as they must"

# CLOCK SLEW
# N/A while no SDC sets set_max_transition -clock_path; with such a limit, the flat sessions' slews are judged.
own-clock-slew:
	@mkdir -p $(OWN_DIR)/flat
	python3 scripts/clock_slew.py $(SLEW_SDCS) --sessions $(wildcard $(OWN_DIR)/flat/*.*.log) > $(OWN_DIR)/clock_slew.log 2>&1 || true
	@$(call own_record,own_clock_slew,$(OWN_DIR)/clock_slew.log,$$(tail -n 1 $(OWN_DIR)/clock_slew.log | sed 's/^FAIL [^:]*: //'))

own-clock-slew-bad:
	@mkdir -p $(OWN_DIR)
	python3 scripts/clock_slew.py tests/cases/clock_slew/limit.sdc --sessions tests/cases/clock_slew/sessions.txt \
	  > $(OWN_DIR)/clock_slew_bad.log 2>&1 || true
	@tail -n 1 $(OWN_DIR)/clock_slew_bad.log
	@grep -q '^FAIL clock slew: 0.372 ns' $(OWN_DIR)/clock_slew_bad.log \
	  || { echo "own-clock-slew-bad: the slew over the case's limit passed"; exit 1; }

# CORE UTILIZATION
own-utilization:
	@mkdir -p $(OWN_DIR)
	python3 scripts/core_utilization.py $(OWN_DEF) > $(OWN_DIR)/utilization.log 2>&1 || true
	@head -n 1 $(OWN_DIR)/utilization.log
	@$(call own_record,own_core_utilization,$(OWN_DIR)/utilization.log,$$(tail -n 1 $(OWN_DIR)/utilization.log | sed 's/^FAIL [^:]*: //') in $(OWN_DEF))

# The placed cells of the floorplan check's bad case fill a third of its core.
own-utilization-bad:
	@mkdir -p $(OWN_DIR)
	python3 scripts/core_utilization.py tests/cases/floorplan_bad.def > $(OWN_DIR)/utilization_bad.log 2>&1 || true
	@tail -n 1 $(OWN_DIR)/utilization_bad.log
	@grep -q '^FAIL core utilization: 32.7%' $(OWN_DIR)/utilization_bad.log \
	  || { echo "own-utilization-bad: the sparse core passed"; exit 1; }

# GRID CURRENT DENSITY
# The segment currents of sign-off's IR-drop runs against the technology LEF's DC limits, at both levels.
own-grid-current: own-grid-current-core own-grid-current-chip

own-grid-current-core:
	@mkdir -p $(OWN_DIR)
	python3 scripts/grid_current_density.py $(OWN_DEF) $(CORE_SIGNOFF)/ir > $(OWN_DIR)/grid_core.log 2>&1 || true
	@grep -v '^FIGURE' $(OWN_DIR)/grid_core.log | head -n -1 || true
	@$(call own_record,own_grid_current_core,$(OWN_DIR)/grid_core.log,$$(tail -n 1 $(OWN_DIR)/grid_core.log | sed 's/^FAIL [^:]*: //'))

own-grid-current-chip:
	@mkdir -p $(OWN_DIR)
	python3 scripts/grid_current_density.py $(CHIP_DEF) $(CHIP_SIGNOFF)/ir $(if $(CORE_LEF),--lef $(CORE_LEF)) \
	  > $(OWN_DIR)/grid_chip.log 2>&1 || true
	@grep -v '^FIGURE' $(OWN_DIR)/grid_chip.log | head -n -1 || true
	@$(call own_record,own_grid_current_chip,$(OWN_DIR)/grid_chip.log,$$(tail -n 1 $(OWN_DIR)/grid_chip.log | sed 's/^FAIL [^:]*: //'))

# I/O SUPPLY DROP
# The output pads' charging current at the board load along the ring's abutted IOVDD and IOVSS rails, fed at the
# I/O supply pads; sign-off's drop covers only VDD and VSS.
own-io-drop:
	@mkdir -p $(OWN_DIR)
	python3 scripts/io_supply_drop.py $(CHIP_DEF) $(CHIP_SDC) > $(OWN_DIR)/io_drop.log 2>&1 || true
	@grep -v '^FIGURE' $(OWN_DIR)/io_drop.log | head -n -1 || true
	@$(call own_record,own_io_supply_drop,$(OWN_DIR)/io_drop.log,$$(tail -n 1 $(OWN_DIR)/io_drop.log | sed 's/^FAIL [^:]*: //'))

own-io-drop-bad:
	@mkdir -p $(OWN_DIR)
	python3 scripts/io_supply_drop.py $(CHIP_DEF) tests/cases/io_drop/heavy_load.sdc > $(OWN_DIR)/io_drop_bad.log 2>&1 || true
	@tail -n 1 $(OWN_DIR)/io_drop_bad.log
	@grep -q '^FAIL I/O supply drop: iovdd func at' $(OWN_DIR)/io_drop_bad.log \
	  || { echo "own-io-drop-bad: the heavy board load passed"; exit 1; }

own-grid-current-bad:
	@mkdir -p $(OWN_DIR)
	python3 scripts/grid_current_density.py tests/cases/grid_overcurrent/grid.def tests/cases/grid_overcurrent \
	  > $(OWN_DIR)/grid_bad.log 2>&1 || true
	@tail -n 1 $(OWN_DIR)/grid_bad.log
	@grep -q '^FAIL grid current density: VDD Metal1 at 136%' $(OWN_DIR)/grid_bad.log \
	  || { echo "own-grid-current-bad: the overloaded rail passed"; exit 1; }

# ANTENNAS UNDER THE STRICT DECK
# A run-time copy of the kit's antenna deck in which a diode protects a gate only at the steps whose wiring already
# joins it, since the kit's deck also counts a diode that only a higher metal reaches. It reads each level's final
# GDS, the chip's with the core's wiring inside it.
ANTENNA_DIR        := $(OWN_DIR)/antenna
ANTENNA_KIT_DECK   := $(KIT_KLAYOUT)/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK       := $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_CORE_GDS   ?= $(PNR_DIR)/final.gds
ANTENNA_CHIP_GDS   ?= $(CHIP_PNR_DIR)/final.gds
ANTENNA_TIME_LIMIT ?= 2h

# The edits must change exactly four lines (the deck's folder, the diode flag and the two lines of each step's
# ratio), or the kit's deck has changed under them.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECK)
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(<D)'|" $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 4 || { echo "antenna deck: the kit's deck no longer takes the edits"; exit 1; }
	@mv $@.new $@

# $(call antenna_run,NAME,GDS,TOP): the strict deck on GDS, single-threaded, its report read into NAME.log. The GDS
# is no prerequisite, so a check never starts a layout.
define antenna_run
@mkdir -p $(ANTENNA_DIR)
@rm -f $(ANTENNA_DIR)/$(1).lyrdb
@if test -f $(2); then \
  start=$$(date +%s); \
  timeout $(ANTENNA_TIME_LIMIT) klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(2)) -rd topcell=$(3) \
    -rd report=$(abspath $(ANTENNA_DIR)/$(1).lyrdb) -rd threads=1 > $(ANTENNA_DIR)/$(1)_deck.log 2>&1; status=$$?; \
  echo "deck on $(2): exit status $$status after $$(( $$(date +%s) - start )) s"; \
  python3 scripts/antenna_markers.py $(ANTENNA_DIR)/$(1).lyrdb --top $(3) --status $$status \
    --deck-log $(ANTENNA_DIR)/$(1)_deck.log; \
else echo "FAIL antenna: no GDS at $(2)"; fi > $(ANTENNA_DIR)/$(1).log 2>&1 || true
@grep -Ev '^FIGURE|^Ant\.[A-Za-z0-9_]+ +0 ' $(ANTENNA_DIR)/$(1).log | head -n -1 || true
endef

own-antenna: own-antenna-core own-antenna-chip

own-antenna-core: $(ANTENNA_DECK)
	$(call antenna_run,core,$(ANTENNA_CORE_GDS),munia_core)
	@$(call own_record,own_antenna_core,$(ANTENNA_DIR)/core.log,$$(tail -n 1 $(ANTENNA_DIR)/core.log | sed 's/^FAIL [^:]*: //'))

own-antenna-chip: $(ANTENNA_DECK)
	$(call antenna_run,chip,$(ANTENNA_CHIP_GDS),munia_chip)
	@$(call own_record,own_antenna_chip,$(ANTENNA_DIR)/chip.log,$$(tail -n 1 $(ANTENNA_DIR)/chip.log | sed 's/^FAIL [^:]*: //'))

$(ANTENNA_DIR)/case.gds: tests/cases/antenna/make_case.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $< $@

# Two gates on large plates: one has no diode, the other a diode that only Metal2 joins, which the kit's own deck
# accepts. Both must fail at Metal1.
own-antenna-bad: $(ANTENNA_DECK) $(ANTENNA_DIR)/case.gds
	$(call antenna_run,bad,$(ANTENNA_DIR)/case.gds,antenna_case)
	@tail -n 1 $(ANTENNA_DIR)/bad.log
	@grep -Eq '^Ant\.b_Metal1 +2 ' $(ANTENNA_DIR)/bad.log && grep -q '^FAIL antenna: .*Ant\.b_Metal1' $(ANTENNA_DIR)/bad.log \
	  || { echo "own-antenna-bad: not both gates failed Ant.b_Metal1"; exit 1; }
	@echo "own-antenna-bad: both gates fail Ant.b_Metal1 as they must"

# CLOCK FIGURES
# Insertion delay and skew at the port registers, and each SRAM's clock against its capture registers, from both
# levels' sign-off layouts for the integration notes. No limit binds these figures, so a complete run ends N/A.
# CLOCK_REGISTERS (register names, a bit or a range such as u_regs.erased_q[3:0]) adds each such register's
# insertion delay against the other sinks of its clock leaf.
.PHONY: clock-figures clock-figures-bad
CLOCK_REGISTERS ?=
CLOCK_FIGURES_INPUTS = CLOCK_CHIP_NETLIST=$(CHIP_SIGNOFF)/layout/final.v CLOCK_CORE_NETLIST=$(CORE_SIGNOFF)/layout/final.v \
                       CLOCK_CHIP_SPEF_DIR=$(CHIP_SIGNOFF)/parasitics \
                       CLOCK_CORE_SPEF_DIR=$(CORE_SIGNOFF)/parasitics$(if $(CLOCK_REGISTERS), CLOCK_REGISTERS='$(CLOCK_REGISTERS)')

clock-figures:
	@mkdir -p $(OWN_DIR)/clock_figures
	$(CLOCK_FIGURES_INPUTS) CLOCK_LOG_DIR=$(OWN_DIR)/clock_figures \
	  sta -no_init -no_splash -exit scripts/clock_figures.tcl > $(OWN_DIR)/clock_figures.txt 2>&1 || true
	@$(call own_record,own_clock_figures,$(OWN_DIR)/clock_figures.txt,$$(tail -n 1 $(OWN_DIR)/clock_figures.txt | sed 's/^FAIL [^:]*: //'))

# The core's parasitics are looked for in a folder that does not exist.
clock-figures-bad:
	@mkdir -p $(OWN_DIR)/clock_figures/bad
	$(CLOCK_FIGURES_INPUTS) CLOCK_LOG_DIR=$(OWN_DIR)/clock_figures/bad CLOCK_CORE_SPEF_DIR=$(OWN_DIR)/clock_figures/bad/none \
	  sta -no_init -no_splash -exit scripts/clock_figures.tcl > $(OWN_DIR)/clock_figures/bad/clock_figures.txt 2>&1 \
	  && { echo "clock-figures-bad: the run without the core's parasitics exited 0"; exit 1; } || true
	@tail -n 1 $(OWN_DIR)/clock_figures/bad/clock_figures.txt
	@tail -n 1 $(OWN_DIR)/clock_figures/bad/clock_figures.txt | grep -q '^FAIL clock figures: .*missing $(OWN_DIR)/clock_figures/bad/none/' \
	  || { echo "clock-figures-bad: the missing parasitics passed"; exit 1; }
	@echo "clock-figures-bad: the missing parasitics fail as they must"

# MACRO PINS PER MODE
# Worst setup (slow) and hold (fast) slack at each SRAM's functional and BIST inputs in func and in bist, from the
# core's sign-off layout, to show what the BIST case analysis changes there. A record for the integration notes; no
# limit binds it. A session that stops fails the target.
.PHONY: macro-pin-slack
MACRO_PIN_DIR := $(OWN_DIR)/macro_pin_slack
macro-pin-slack:
	@mkdir -p $(MACRO_PIN_DIR)
	@for mode in func bist; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  MODE=$$mode CORNER=$$corner NETLIST=$(CORE_SIGNOFF)/layout/final.v SPEF=$(CORE_SIGNOFF)/parasitics/$$corner.spef \
	    CORE_SDC=constraints/munia_core.sdc sta -no_init -no_splash -exit scripts/macro_pin_slack.tcl \
	    > $(MACRO_PIN_DIR)/$$mode.$$corner.log 2>&1 || { tail -n 5 $(MACRO_PIN_DIR)/$$mode.$$corner.log; exit 1; }; \
	  grep -q '^'$$mode' ' $(MACRO_PIN_DIR)/$$mode.$$corner.log || { echo "no table in $$mode.$$corner.log"; exit 1; }; \
	done; done
	@grep -h -E '^(mode|func|bist) ' $(MACRO_PIN_DIR)/func.*.log $(MACRO_PIN_DIR)/bist.*.log | awk 'NR == 1 || $$1 != "mode"' \
	  > $(MACRO_PIN_DIR)/table.txt
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  if diff <(grep '^func ' $(MACRO_PIN_DIR)/func.$$corner.log | cut -c8-) <(grep '^bist ' $(MACRO_PIN_DIR)/bist.$$corner.log | cut -c8-) \
	    > /dev/null; then echo "$$corner: func and bist give the same slack at every macro input"; \
	  else echo "$$corner: func and bist differ at the macro inputs"; fi; done | tee $(MACRO_PIN_DIR)/summary.txt

# TIMING REPORTS
# Setup and hold of the chip flat through the core in every mode at the slow, typical and fast corners, from both
# levels' sign-off layouts: a full report for each mode and corner, the summary table, and one excerpt per mode
# that is copied to runs/timing_MODE.txt.
.PHONY: timing-reports timing-reports-bad
TIMING_REPORTS_DIR    := $(OWN_DIR)/timing_reports
TIMING_REPORTS_JOBS   ?= 4
TIMING_REPORTS_INPUTS  = REPORTS_CHIP_NETLIST=$(CHIP_SIGNOFF)/layout/final.v REPORTS_CORE_NETLIST=$(CORE_SIGNOFF)/layout/final.v \
                         REPORTS_CHIP_SPEF_DIR=$(CHIP_SIGNOFF)/parasitics REPORTS_CORE_SPEF_DIR=$(CORE_SIGNOFF)/parasitics \
                         REPORTS_JOBS=$(TIMING_REPORTS_JOBS)

timing-reports:
	@mkdir -p $(TIMING_REPORTS_DIR)
	$(TIMING_REPORTS_INPUTS) REPORTS_DIR=$(TIMING_REPORTS_DIR) \
	  sta -no_init -no_splash -exit scripts/timing_reports.tcl > $(TIMING_REPORTS_DIR)/timing_reports.log 2>&1 || true
	@head -n -1 $(TIMING_REPORTS_DIR)/timing_reports.log
	@$(call own_record,own_timing_reports,$(TIMING_REPORTS_DIR)/timing_reports.log,$$(tail -n 1 $(TIMING_REPORTS_DIR)/timing_reports.log | sed 's/^FAIL [^:]*: //'))

# The chip's constraints with 3 ns more setup uncertainty on clk must miss setup in func at the slow corner, and a
# run whose core parasitics lie in a missing folder must stop before any session.
timing-reports-bad:
	@mkdir -p $(TIMING_REPORTS_DIR)/bad_clock $(TIMING_REPORTS_DIR)/bad_spef
	$(TIMING_REPORTS_INPUTS) REPORTS_DIR=$(TIMING_REPORTS_DIR)/bad_clock REPORTS_CHIP_SDC=tests/cases/flat_timing/tight_clock.sdc \
	  sta -no_init -no_splash -exit scripts/timing_reports.tcl > $(TIMING_REPORTS_DIR)/bad_clock/timing_reports.log 2>&1 \
	  && { echo "timing-reports-bad: the run with the tight clock exited 0"; exit 1; } || true
	@tail -n 1 $(TIMING_REPORTS_DIR)/bad_clock/timing_reports.log
	@grep -q '^FAIL timing reports: setup -[0-9.]* ns in func at slow_1p08V_125C' $(TIMING_REPORTS_DIR)/bad_clock/timing_reports.log \
	  || { echo "timing-reports-bad: the tight clock passed"; exit 1; }
	$(TIMING_REPORTS_INPUTS) REPORTS_DIR=$(TIMING_REPORTS_DIR)/bad_spef REPORTS_CORE_SPEF_DIR=$(TIMING_REPORTS_DIR)/bad_spef/none \
	  sta -no_init -no_splash -exit scripts/timing_reports.tcl > $(TIMING_REPORTS_DIR)/bad_spef/timing_reports.log 2>&1 \
	  && { echo "timing-reports-bad: the run without the core's parasitics exited 0"; exit 1; } || true
	@tail -n 1 $(TIMING_REPORTS_DIR)/bad_spef/timing_reports.log
	@grep -q '^FAIL timing reports: missing $(TIMING_REPORTS_DIR)/bad_spef/none/' $(TIMING_REPORTS_DIR)/bad_spef/timing_reports.log \
	  || { echo "timing-reports-bad: the missing parasitics passed"; exit 1; }
	@echo "timing-reports-bad: the tight clock and the missing parasitics fail as they must"

# ECO 3: SWEEP REFERENCE AND TEST-MODE ASSERTIONS
# The patches eco/eco3_*.patch go onto ECO 1's patched copy. The layout is a change on ECO 2's routed core: four
# registers that hold FFE_REF through the sweep, the sweep comparator's inputs moved onto them, and nothing else.
ECO3_DIR       := $(BUILD)/eco3
ECO3_SRC       := $(ECO3_DIR)/src
ECO3_PATCHES   := $(sort $(wildcard eco/eco3_*.patch))
ECO3_SYNTH_DIR := $(ECO3_DIR)/core/synth
ECO3_SYNTH_NETLIST := $(ECO3_SYNTH_DIR)/munia_core.v
ECO3_PNR_DIR   := $(ECO3_DIR)/core/pnr
ECO3_VIEWS_DIR := $(ECO3_DIR)/core/views
ECO3_CHIP_DIR  := $(abspath $(ECO3_DIR)/chip/pnr)

.PHONY: eco3-src eco3-synth eco3-patch eco3 eco3-layout eco3-gds eco3-views eco3-chip-gds eco3-layouts
eco3-src: $(ECO3_SRC)/.patched

$(ECO3_SRC)/.patched: $(ECO_SRC)/.patched $(ECO3_PATCHES)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
ECO3_RTL_SUMS := $(ECO3_DIR)/rtl.sha256

$(ECO3_RTL_SUMS): $(ECO3_SRC)/.patched
	cd $(ECO3_SRC) && sha256sum rtl/*.sv > $(abspath $@).new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

eco3-synth: $(ECO3_SYNTH_NETLIST)

$(ECO3_SYNTH_DIR)/files.f: $(CORE_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(CORE_DESIGN) $(ECO3_SRC) > $@

$(ECO3_SYNTH_NETLIST): $(ECO3_SYNTH_DIR)/files.f $(ECO3_RTL_SUMS) $(CORE_SDC) $(SYNTH_SCRIPT)
	$(SYNTH_RUN) top=munia_core files=$< sdc=$(CORE_SDC) out=$(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|PROOF-001' $(@D)/synth.log

# PATCH FOR THE ROUTED DATABASE
# The new registers' cones come from the patched netlist. The sweep comparator's inputs leave FFE_REF for the new
# registers: the script moves each load of FFE_REF in ECO 2's netlist that reaches only the new registers' endpoints.
ECO3_MOVED := $(foreach bit,0 1 2 3,u_regs.ffe_ref_q[$(bit)]=u_engine.sweep_ref_q[$(bit)])

eco3-patch: $(ECO3_PNR_DIR)/eco_patch.tcl

$(ECO3_PNR_DIR)/eco_patch.tcl: scripts/eco_cones.py $(ECO3_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO2_PNR_DIR)/final.odb
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py $(ECO3_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(addprefix --lef ,$(ECO_LEFS)) \
	  --prefix eco3_ --layout $(ECO2_PNR_DIR)/final.v $(foreach pair,$(ECO3_MOVED),--moved '$(pair)') \
	  --tcl $@.new --report $(ECO3_PNR_DIR)/eco_cones.txt
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# THE ECO ON ECO 2'S ROUTED CORE
ECO3_PNR_ENV = ECO_RELEASE=$(ECO2_PNR_DIR) ECO_PATCH=$(ECO3_PNR_DIR)/eco_patch.tcl CORE_SDC=$(CORE_SDC) \
               PNR_RESULTS=$(ECO3_PNR_DIR) TIMING_MODE=flow PNR_HOOKS=$(PNR_HOOKS)
ECO3_STEP    = @mkdir -p $(ECO3_PNR_DIR)/logs; set -o pipefail; \
               $(ECO3_PNR_ENV) $(PNR) -threads $(PNR_THREADS) -exit $< > $(ECO3_PNR_DIR)/logs/$(basename $(@F)).log 2>&1 \
               || { tail -n 30 $(ECO3_PNR_DIR)/logs/$(basename $(@F)).log; exit 1; }

eco3: eco3-gds eco3-views
eco3-layout: $(ECO3_PNR_DIR)/final.odb
eco3-layouts: eco3 eco3-chip-gds

$(ECO3_PNR_DIR)/12_eco.odb: flow/eco_function.tcl $(PNR_COMMON) flow/load_corners.tcl flow/stage_reports.tcl \
    $(ECO3_PNR_DIR)/eco_patch.tcl $(ECO2_PNR_DIR)/final.odb
	$(ECO3_STEP)
	@grep '^eco: ' $(ECO3_PNR_DIR)/logs/12_eco.log

$(ECO3_PNR_DIR)/final.odb: flow/final.tcl flow/extract_corners.tcl $(ECO3_PNR_DIR)/12_eco.odb
	$(ECO3_STEP)

eco3-gds: $(ECO3_PNR_DIR)/final.gds

$(ECO3_PNR_DIR)/final.gds: scripts/def_to_gds.py $(ECO3_PNR_DIR)/final.odb
	$(call core_gds,$(ECO3_PNR_DIR))

# VIEWS OF THE ECO 3 CORE
ECO3_VIEW_SDC   = $(ECO3_VIEWS_DIR)/munia_core_views.sdc
ECO3_VIEW_FILES = $(subst $(VIEWS_DIR),$(ECO3_VIEWS_DIR),$(VIEW_FILES))

eco3-views: $(ECO3_VIEW_FILES)

$(ECO3_VIEW_SDC): $(PNR_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(ECO3_VIEWS_DIR)/munia_core_%.lib: flow/views.tcl $(ECO3_VIEW_SDC) $(ECO3_PNR_DIR)/final.odb
	$(ECO3_PNR_ENV) PNR_VIEWS=$(ECO3_VIEWS_DIR) VIEW_CORNER=$* VIEW_SDC=$(ECO3_VIEW_SDC) $(PNR) -threads $(PNR_THREADS) \
	  -exit flow/views.tcl > $(ECO3_PNR_DIR)/logs/views_$*.log 2>&1 || { tail -n 30 $(ECO3_PNR_DIR)/logs/views_$*.log; exit 1; }

$(ECO3_VIEWS_DIR)/munia_core.lef $(ECO3_VIEWS_DIR)/munia_core.sdc: $(ECO3_VIEWS_DIR)/munia_core_slow.lib

$(ECO3_VIEWS_DIR)/munia_core_%.spef: $(ECO3_PNR_DIR)/final.odb
	cp $(ECO3_PNR_DIR)/final_$*.spef $@

$(ECO3_VIEWS_DIR)/munia_core.v: $(ECO3_PNR_DIR)/final.odb
	cp $(ECO3_PNR_DIR)/final.v $@

# THE CHIP WITH THE ECO 3 CORE
eco3-chip-gds: $(ECO3_CHIP_DIR)/final.gds $(ECO3_CHIP_DIR)/final.def

$(ECO3_CHIP_DIR)/final.def: $(CHIP_PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(CHIP_PNR_DIR)/final.def $(CHIP_PNR_DIR)/final.v $(@D)/

$(ECO3_CHIP_DIR)/final_unsealed.gds: flow/chip/def2gds.py $(CHIP_PNR_DIR)/final.odb $(ECO3_PNR_DIR)/final.gds
	@mkdir -p $(@D)/logs
	$(call chip_unsealed,$(ECO3_CHIP_DIR),$(ECO3_PNR_DIR)/final.gds)

$(ECO3_CHIP_DIR)/final_sealed.gds: $(ECO3_CHIP_DIR)/final_unsealed.gds
	$(call chip_sealed,$(ECO3_CHIP_DIR))

$(ECO3_CHIP_DIR)/final.gds: flow/chip/fill.py $(ECO3_CHIP_DIR)/final_sealed.gds
	$(call chip_fill,$(ECO3_CHIP_DIR))

# EQUIVALENCE OF THE ROUTED CORE
# The routed netlist of the ECO, with its scan chains, proved equal to the patched RTL with the hints of the patched
# RTL's synthesis.
.PHONY: eco3-equiv
eco3-equiv: $(ECO3_PNR_DIR)/final.odb
	$(EQUIV_RUN) $(ECO3_PNR_DIR)/final.v $(ECO3_SYNTH_DIR)/files.f $(ECO3_DIR)/core/equiv $(ECO3_SYNTH_DIR)/stages

# The routed netlist with the sweep comparator's bit 0 put back on FFE_REF, the fault itself, must not prove equal.
.PHONY: eco3-equiv-bad
eco3-equiv-bad: $(ECO3_PNR_DIR)/final.odb $(ECO3_SYNTH_NETLIST)
	@mkdir -p $(ECO3_DIR)/bad/equiv_netlist
	python3 scripts/netlist_fault.py $(ECO3_PNR_DIR)/final.v $(ECO3_DIR)/bad/equiv_netlist/final.v --pin A \
	  --instance "$$(grep -F 'now on u_engine.sweep_ref_q\[0\]' $(ECO3_PNR_DIR)/reports/eco_changes.txt | awk '{ print $$1 }')" \
	  --net '\u_regs.ffe_ref_q[0]'
	$(EQUIV_RUN) $(ECO3_DIR)/bad/equiv_netlist/final.v $(ECO3_SYNTH_DIR)/files.f $(ECO3_DIR)/bad/equiv \
	  $(ECO3_SYNTH_DIR)/stages > $(ECO3_DIR)/bad/equiv.log 2>&1 \
	  && { echo "eco3-equiv-bad: the netlist with the fault proved equal to the mended RTL"; exit 1; } || true
	@grep -q 'Verdict: NOT-EQUIVALENT' $(ECO3_DIR)/bad/equiv.log \
	  || { echo "eco3-equiv-bad: no verdict of a difference in $(ECO3_DIR)/bad/equiv.log"; exit 1; }
	@echo "eco3-equiv-bad: $$(grep -o 'Verdict: NOT-EQUIVALENT.*' $(ECO3_DIR)/bad/equiv.log)"

# UNCHANGED CHIP DATABASE
# The chip's DEF and netlist must be release 1.0's byte for byte; a DEF with one pad moved must fail.
.PHONY: eco3-unchanged eco3-unchanged-bad
eco3-unchanged: $(ECO3_CHIP_DIR)/final.def
	@mkdir -p $(ECO3_DIR)/own
	@($(call ECO_CHIP_COMPARE,$(ECO3_CHIP_DIR))) > $(ECO3_DIR)/own/unchanged.log 2>&1 || true
	@cat $(ECO3_DIR)/own/unchanged.log
	@$(call own_record,eco3_chip_database,$(ECO3_DIR)/own/unchanged.log,$$(tail -n 1 $(ECO3_DIR)/own/unchanged.log | sed 's/^FAIL [^:]*: //'))

eco3-unchanged-bad: $(ECO3_CHIP_DIR)/final.def
	@mkdir -p $(ECO3_DIR)/bad/chip
	cp $(ECO3_CHIP_DIR)/final.v $(ECO3_DIR)/bad/chip/
	awk '!moved && /^    - u_pad_irq / { sub(/\( [0-9]+ /, "( 1000 "); moved = 1 } { print }' $(ECO3_CHIP_DIR)/final.def \
	  > $(ECO3_DIR)/bad/chip/final.def
	@($(call ECO_CHIP_COMPARE,$(ECO3_DIR)/bad/chip)) > $(ECO3_DIR)/bad/chip/compare.log 2>&1 \
	  && { echo "eco3-unchanged-bad: the moved pad passed"; exit 1; } || tail -n 1 $(ECO3_DIR)/bad/chip/compare.log
	@grep -q '^FAIL eco chip database: $(ECO3_DIR)/bad/chip/final.def differs' $(ECO3_DIR)/bad/chip/compare.log \
	  || { echo "eco3-unchanged-bad: the check did not fail on the moved pad"; exit 1; }

# A moved pair whose old register feeds the sweep's write data and other endpoints through the same gates must stop
# the patch script: the sweep-write register drives every data bit of the coefficient memories.
.PHONY: eco3-moved-bad
eco3-moved-bad: $(ECO3_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO2_PNR_DIR)/final.odb
	@mkdir -p $(ECO3_DIR)/bad/moved
	python3 scripts/eco_cones.py $(ECO3_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(addprefix --lef ,$(ECO_LEFS)) \
	  --prefix eco3_ --layout $(ECO2_PNR_DIR)/final.v --moved 'u_engine.u_scheduler.sweep_write_q=u_engine.sweep_ref_q[0]' \
	  --tcl $(ECO3_DIR)/bad/moved/eco_patch.tcl --report $(ECO3_DIR)/bad/moved/eco_cones.txt \
	  > $(ECO3_DIR)/bad/moved/cones.log 2>&1 && { echo "eco3-moved-bad: the mixed loads passed"; exit 1; } || true
	@grep -q "^FAIL eco cones: load .* which mixes" $(ECO3_DIR)/bad/moved/cones.log \
	  || { echo "eco3-moved-bad: the script did not stop on the mixed loads"; tail -n 3 $(ECO3_DIR)/bad/moved/cones.log; exit 1; }
	@echo "eco3-moved-bad: $$(tail -n 1 $(ECO3_DIR)/bad/moved/cones.log | cut -c1-160)"

# OWN CHECKS ON THE ECO 3 LAYOUTS
# Every own check of the releases on the ECO 3 core and the chip around it, the crosstalk bound among them. A miss
# stands in the pending list under the check's key with eco3_ in front. Each check runs even when one before it has
# failed, and any failure then fails the target.
ECO3_CORE_SIGNOFF := $(SIGNOFF_OUT)/munia_core_eco3
ECO3_CHIP_SIGNOFF := $(SIGNOFF_OUT)/munia_chip_eco3
ECO3_REGISTERS    := $(ECO_REGISTERS) u_engine.sweep_ref_q[3:0]
ECO3_OWN_SETTINGS  = OWN_DIR=$(ECO3_DIR)/own OWN_KEY_PREFIX=eco3_ GATE_BENCH_DIR=$(ECO3_SRC)/tb/gate \
                     OWN_NETLIST=$(ECO3_PNR_DIR)/final.v OWN_DEF=$(ECO3_PNR_DIR)/final.def \
                     CAPTURE_REFERENCE=$(ECO3_SYNTH_NETLIST) CORE_LEF=$(ECO3_VIEWS_DIR)/munia_core.lef \
                     CORE_SIGNOFF=$(ECO3_CORE_SIGNOFF) CHIP_SIGNOFF=$(ECO3_CHIP_SIGNOFF) \
                     ANTENNA_CORE_GDS=$(ECO3_PNR_DIR)/final.gds ANTENNA_CHIP_GDS=$(ECO3_CHIP_DIR)/final.gds \
                     CLOCK_REGISTERS='$(ECO3_REGISTERS)'

.PHONY: eco3-own-checks
eco3-own-checks: $(ECO3_SRC)/.patched
	@status=0; for check in own-checks own-crosstalk clock-figures timing-reports; do \
	  $(MAKE) $$check $(ECO3_OWN_SETTINGS) || status=1; done; exit $$status

# One check alone: eco3-own-scan runs own-scan on the ECO 3 layouts.
eco3-own-%: $(ECO3_SRC)/.patched
	$(MAKE) own-$* $(ECO3_OWN_SETTINGS)

# SIGN-OFF OF ECO 3
# The core's run comes before the chip's, which reads its report; the own checks follow the chip's run even when it
# fails, and its verdict then decides.
.PHONY: signoff-eco3
signoff-eco3:
	$(MAKE) eco3-layouts chip-views
	signoff run -j $(PNR_THREADS) signoff/munia_core_eco3.toml --out $(ECO3_CORE_SIGNOFF) $(SIGNOFF_FLAGS)
	signoff run signoff/munia_chip_eco3.toml -j $(CHIP_THREADS) --out $(ECO3_CHIP_SIGNOFF) $(SIGNOFF_FLAGS); \
	  echo $$? > $(ECO3_DIR)/chip_signoff.status
	$(MAKE) eco3-own-checks; echo $$? > $(ECO3_DIR)/own_checks.status
	$(MAKE) eco3-unchanged eco3-equiv eco3-bench-sim
	@exit $$(( $$(cat $(ECO3_DIR)/chip_signoff.status) || $$(cat $(ECO3_DIR)/own_checks.status) ))

# FAILING CASES
.PHONY: eco3-own-checks-bad
eco3-own-checks-bad: eco3-unchanged-bad eco3-moved-bad eco3-equiv-bad eco3-bench-before

# The whole routed ECO 3 core, drawn as route-image draws release 1.0's, and the changed area.
.PHONY: eco3-route-image eco3-image
eco3-route-image: $(ECO3_PNR_DIR)/final.odb scripts/layout_image.tcl
	$(call route_image,$(ECO3_PNR_DIR))

eco3-image: $(ECO3_PNR_DIR)/final.odb scripts/eco_image.tcl
	IMAGE_DEF=$(ECO3_PNR_DIR)/final.def IMAGE_CHANGES=$(ECO3_PNR_DIR)/reports/eco_changes.txt \
	  IMAGE_PNG=$(ECO3_PNR_DIR)/reports/eco_area.png IMAGE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/eco_image.tcl > $(ECO3_PNR_DIR)/logs/image.log 2>&1 \
	  || { tail -n 20 $(ECO3_PNR_DIR)/logs/image.log; exit 1; }
	@grep '^eco image' $(ECO3_PNR_DIR)/logs/image.log

# BENCH OF THE PATCHED COPY
# Every run of the patched tb/bench.json in Verilator and in the simulator, built inside the patched copy as
# bench-verilator and bench-sim build the release's.
ECO3_BENCH_BUILD := $(abspath $(ECO3_DIR)/bench)

.PHONY: eco3-bench eco3-bench-verilator eco3-bench-sim
eco3-bench: eco3-bench-verilator eco3-bench-sim

eco3-bench-verilator: $(ECO3_SRC)/.patched
	@mkdir -p $(ECO3_BENCH_BUILD)
	cd $(ECO3_SRC) && $(VERILATOR_TOP) --top munia_tb -Mdir $(ECO3_BENCH_BUILD)/verilator -o vbench $(BENCH_SOURCES) \
	  > $(ECO3_BENCH_BUILD)/verilator_build.log 2>&1
	cd $(ECO3_SRC) && tb/bench_runs.sh $(ECO3_BENCH_BUILD)/verilator_runs "" -- $(ECO3_BENCH_BUILD)/verilator/vbench \
	  +verilator+seed+1
	@echo "eco3 bench: every run passes in Verilator"

eco3-bench-sim: $(ECO3_SRC)/.patched
	cd $(ECO3_SRC) && tb/bench_runs.sh $(ECO3_BENCH_BUILD)/sim_runs "$(call SIM_RANDOM_START,1)" -- \
	  $(SIM_RUN) $(SIM_BENCH_FLAGS) $(BENCH_SOURCES) $(SIM_TOP_FLAG) munia_tb $(SIM_SEED_FLAG) 1
	@echo "eco3 bench: every run passes in the simulator"

# The runs whose last parts the patch adds (test=bist, test=fifo) must fail on the RTL without it: the bench's patch
# alone on ECO 1's copy.
ECO3_BEFORE := $(ECO3_DIR)/before

.PHONY: eco3-bench-before
eco3-bench-before: $(ECO_SRC)/.patched $(ECO3_PATCHES)
	rm -rf $(ECO3_BEFORE)
	mkdir -p $(ECO3_BEFORE)/src
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO3_BEFORE)/src/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO3_BEFORE)/src < eco/eco3_bench.patch
	cd $(ECO3_BEFORE)/src && $(VERILATOR_TOP) --top munia_tb -Mdir $(abspath $(ECO3_BEFORE))/verilator -o vbench \
	  $(BENCH_SOURCES) > $(abspath $(ECO3_BEFORE))/verilator_build.log 2>&1
	@for run in bist fifo; do \
	  $(ECO3_BEFORE)/verilator/vbench +verilator+seed+1 +test=$$run +period_ns=7.142 > $(ECO3_BEFORE)/$$run.log 2>&1 \
	    && [ "$$(grep -v '^- ' $(ECO3_BEFORE)/$$run.log | tail -n 1)" = "BENCH PASS" ] \
	    && { echo "eco3-bench-before: $$run passed without the mend"; exit 1; }; \
	  echo "eco3-bench-before: $$run fails without the mend: $$(grep -m1 'BENCH FAIL\|Assertion failed' $(ECO3_BEFORE)/$$run.log | cut -c1-150)"; \
	done

# MUTANTS IN ECO 3'S LOGIC
# Draws inside the filter engine's own code (signoff/munia_core_eco3_engine.toml), judged on the lines that the RTL
# patch added or changed.
ECO3_MUTANT_SEEDS ?= 1 2 3
ECO3_MUTANT_DRAWS  = $(foreach seed,$(ECO3_MUTANT_SEEDS),$(SIGNOFF_OUT)/eco3_mutants_engine$(seed)/mutants/mutants.csv)

.PHONY: eco3-mutants
eco3-mutants: $(ECO3_SRC)/.patched
	@mkdir -p $(ECO3_DIR)/own
	$(call mutant_draws,signoff/munia_core_eco3_engine.toml,$(SIGNOFF_OUT)/eco3_mutants_engine,$(ECO3_MUTANT_SEEDS))
	python3 scripts/eco_mutants.py eco/eco3_rtl.patch $(ECO3_MUTANT_DRAWS) > $(ECO3_DIR)/own/eco3_mutants.log 2>&1 || true
	@cat $(ECO3_DIR)/own/eco3_mutants.log
	@$(call own_record,eco3_mutants,$(ECO3_DIR)/own/eco3_mutants.log,$$(tail -n 1 $(ECO3_DIR)/own/eco3_mutants.log | sed 's/^FAIL [^:]*: //')$$(grep -q 'sweep_ref_q is never reset' $(ECO3_DIR)/own/eco3_mutants.log && echo '; the survivor leaves sweep_ref_q without its reset, which no pin shows: the sweep loads it at the first edge after any reset, before its first write (runs/eco-3.rst)'))

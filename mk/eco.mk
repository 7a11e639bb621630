# ECO 1: ERASURE ONSET INTERRUPT
# Release 1.0 stays as it is. The patches in eco/ go onto a copy of its RTL, reference model and benches, and the
# ECO's layout is a change on release 1.0's routed core database.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/bench.patch eco/model.patch eco/rtl.patch

.PHONY: eco-src
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard model/*.sv model/*.svh model/tests/*.sv) \
    $(wildcard tb/*.sv tb/*.svh tb/*.f tb/*.json tb/*.sh tb/gate/*.sv tb/gate/*.svh tb/gate/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# FOLDERS OF THE ECO
ECO_SYNTH_DIR     := $(ECO_DIR)/core/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/munia_core.v
ECO_PNR_DIR       := $(ECO_DIR)/core/pnr
ECO_VIEWS_DIR     := $(ECO_DIR)/core/views
ECO_CHIP_DIR      := $(abspath $(ECO_DIR)/chip/pnr)

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis script on the patched copy, with the release's constraints. A new copy redoes synthesis
# only when the patched RTL's content changed, not for a change of the model or the benches.
ECO_RTL_SUMS := $(ECO_DIR)/rtl.sha256

$(ECO_RTL_SUMS): $(ECO_SRC)/.patched
	cd $(ECO_SRC) && sha256sum rtl/*.sv > $(abspath $@).new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/files.f: $(CORE_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(CORE_DESIGN) $(ECO_SRC) > $@

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/files.f $(ECO_RTL_SUMS) $(CORE_SDC) $(SYNTH_SCRIPT)
	$(SYNTH_RUN) top=munia_core files=$< sdc=$(CORE_SDC) out=$(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|PROOF-001' $(@D)/synth.log

# PATCH FOR THE ROUTED DATABASE
# The registers whose next state the patch changes, besides the new ones that the script finds by name: the
# interrupt output and the SPI read-data bits of the ID and of IRQ_STATUS and IRQ_ENABLE bits 9:6.
ECO_CHANGED := u_regs.irq_q $(foreach bit,0 1 6 7 8 9,u_spi.read_data_q[$(bit)])
ECO_LEFS    := $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach master,$(SRAM_MASTERS),$(SRAM_REF)/lef/$(master).lef)

.PHONY: eco eco-patch eco-layout eco-gds eco-views
eco: eco-gds eco-views eco-swept-check

eco-patch: $(ECO_PNR_DIR)/eco_patch.tcl

$(ECO_PNR_DIR)/eco_patch.tcl: scripts/eco_cones.py $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(addprefix --lef ,$(ECO_LEFS)) \
	  $(foreach register,$(ECO_CHANGED),--changed '$(register)') --tcl $@.new --report $(ECO_PNR_DIR)/eco_cones.txt
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# THE ECO ON RELEASE 1.0'S ROUTED CORE
# make rebuilds the release's database from committed files first; the ECO's stages read it and write their own
# database in build/eco.
ECO_PNR_ENV = ECO_RELEASE=$(PNR_DIR) ECO_PATCH=$(ECO_PNR_DIR)/eco_patch.tcl CORE_SDC=$(CORE_SDC) \
              PNR_RESULTS=$(ECO_PNR_DIR) TIMING_MODE=flow PNR_HOOKS=$(PNR_HOOKS)
ECO_STEP    = @mkdir -p $(ECO_PNR_DIR)/logs; set -o pipefail; \
              $(ECO_PNR_ENV) $(PNR) -threads $(PNR_THREADS) -exit $< > $(ECO_PNR_DIR)/logs/$(basename $(@F)).log 2>&1 \
              || { tail -n 30 $(ECO_PNR_DIR)/logs/$(basename $(@F)).log; exit 1; }

eco-layout: $(ECO_PNR_DIR)/final.odb

$(ECO_PNR_DIR)/12_eco.odb: flow/eco_function.tcl $(PNR_COMMON) flow/load_corners.tcl flow/stage_reports.tcl \
    $(ECO_PNR_DIR)/eco_patch.tcl $(PNR_DIR)/final.odb
	$(ECO_STEP)
	@grep '^eco: ' $(ECO_PNR_DIR)/logs/12_eco.log

$(ECO_PNR_DIR)/final.odb: flow/final.tcl flow/extract_corners.tcl $(ECO_PNR_DIR)/12_eco.odb
	$(ECO_STEP)

eco-gds: $(ECO_PNR_DIR)/final.gds

$(ECO_PNR_DIR)/final.gds: scripts/def_to_gds.py $(ECO_PNR_DIR)/final.odb
	$(call core_gds,$(ECO_PNR_DIR))

# VIEWS OF THE ECO CORE
ECO_VIEW_SDC   = $(ECO_VIEWS_DIR)/munia_core_views.sdc
ECO_VIEW_FILES = $(subst $(VIEWS_DIR),$(ECO_VIEWS_DIR),$(VIEW_FILES))

eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEW_SDC): $(PNR_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(ECO_VIEWS_DIR)/munia_core_%.lib: flow/views.tcl $(ECO_VIEW_SDC) $(ECO_PNR_DIR)/final.odb
	$(ECO_PNR_ENV) PNR_VIEWS=$(ECO_VIEWS_DIR) VIEW_CORNER=$* VIEW_SDC=$(ECO_VIEW_SDC) $(PNR) -threads $(PNR_THREADS) \
	  -exit flow/views.tcl > $(ECO_PNR_DIR)/logs/views_$*.log 2>&1 || { tail -n 30 $(ECO_PNR_DIR)/logs/views_$*.log; exit 1; }

$(ECO_VIEWS_DIR)/munia_core.lef $(ECO_VIEWS_DIR)/munia_core.sdc: $(ECO_VIEWS_DIR)/munia_core_slow.lib

$(ECO_VIEWS_DIR)/munia_core_%.spef: $(ECO_PNR_DIR)/final.odb
	cp $(ECO_PNR_DIR)/final_$*.spef $@

$(ECO_VIEWS_DIR)/munia_core.v: $(ECO_PNR_DIR)/final.odb
	cp $(ECO_PNR_DIR)/final.v $@

# THE CHIP WITH THE ECO CORE
# The chip keeps release 1.0's database; only the core's GDS inside it and the core's timing views change.
.PHONY: eco-chip-gds
eco-chip-gds: $(ECO_CHIP_DIR)/final.gds $(ECO_CHIP_DIR)/final.def

# The ECO chip's database is a copy of release 1.0's in the ECO's own folder; eco-chip-unchanged compares the two.
$(ECO_CHIP_DIR)/final.def: $(CHIP_PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(CHIP_PNR_DIR)/final.def $(CHIP_PNR_DIR)/final.v $(@D)/

$(ECO_CHIP_DIR)/final_unsealed.gds: flow/chip/def2gds.py $(CHIP_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.gds
	@mkdir -p $(@D)/logs
	$(call chip_unsealed,$(ECO_CHIP_DIR),$(ECO_PNR_DIR)/final.gds)

$(ECO_CHIP_DIR)/final_sealed.gds: $(ECO_CHIP_DIR)/final_unsealed.gds
	$(call chip_sealed,$(ECO_CHIP_DIR))

$(ECO_CHIP_DIR)/final.gds: flow/chip/fill.py $(ECO_CHIP_DIR)/final_sealed.gds
	$(call chip_fill,$(ECO_CHIP_DIR))

# SWEPT GATES
# The frozen check's exceptions are the ECO script's list of swept gates. eco-swept writes the list; the committed
# list must equal the run's, and a list short of one gate must fail.
.PHONY: eco-swept eco-swept-check eco-swept-bad
eco-swept: $(ECO_PNR_DIR)/12_eco.odb
	python3 scripts/eco_swept.py $(ECO_PNR_DIR)/reports/eco_changes.txt --out signoff/munia_core_eco_swept.toml

eco-swept-check: $(ECO_PNR_DIR)/12_eco.odb
	python3 scripts/eco_swept.py $(ECO_PNR_DIR)/reports/eco_changes.txt --check signoff/munia_core_eco_swept.toml

eco-swept-bad: $(ECO_PNR_DIR)/12_eco.odb
	@mkdir -p $(ECO_DIR)/swept_bad
	sed '6d' signoff/munia_core_eco_swept.toml > $(ECO_DIR)/swept_bad/swept.toml
	@python3 scripts/eco_swept.py $(ECO_PNR_DIR)/reports/eco_changes.txt --check $(ECO_DIR)/swept_bad/swept.toml \
	  && { echo "eco-swept-bad: the short list passed"; exit 1; } || echo "eco-swept-bad: the short list fails as it must"

# UNCHANGED CHIP DATABASE
# The ECO edits only the core, so the chip's ECO sign-off has no frozen comparison (its start would be the final
# layout itself). This check shows that the ECO chip's DEF and netlist are release 1.0's byte for byte. A DEF with one
# component moved must fail.
.PHONY: eco-chip-unchanged eco-chip-unchanged-bad
ECO_CHIP_COMPARE = for file in final.def final.v; do \
                     if cmp -s $(CHIP_PNR_DIR)/$$file $(1)/$$file; then echo "same $$file $$(sha256sum < $(1)/$$file | cut -c1-16)"; \
                     else echo "FAIL eco chip database: $(1)/$$file differs from $(CHIP_PNR_DIR)/$$file"; exit 1; fi; done; \
                   echo "PASS eco chip database: DEF and netlist equal release 1.0's"

eco-chip-unchanged: $(ECO_CHIP_DIR)/final.def
	@mkdir -p $(ECO_DIR)/own
	@($(call ECO_CHIP_COMPARE,$(ECO_CHIP_DIR))) > $(ECO_DIR)/own/chip_unchanged.log 2>&1 || true
	@cat $(ECO_DIR)/own/chip_unchanged.log
	@$(call own_record,eco_chip_database,$(ECO_DIR)/own/chip_unchanged.log,$$(tail -n 1 $(ECO_DIR)/own/chip_unchanged.log | sed 's/^FAIL [^:]*: //'))

eco-chip-unchanged-bad: $(ECO_CHIP_DIR)/final.def
	@mkdir -p $(ECO_DIR)/chip_bad
	cp $(ECO_CHIP_DIR)/final.v $(ECO_DIR)/chip_bad/
	awk '!moved && /^    - u_pad_irq / { sub(/\( [0-9]+ /, "( 1000 "); moved = 1 } { print }' $(ECO_CHIP_DIR)/final.def \
	  > $(ECO_DIR)/chip_bad/final.def
	@($(call ECO_CHIP_COMPARE,$(ECO_DIR)/chip_bad)) > $(ECO_DIR)/chip_bad/compare.log 2>&1 \
	  && { echo "eco-chip-unchanged-bad: the moved pad passed"; exit 1; } || tail -n 1 $(ECO_DIR)/chip_bad/compare.log
	@grep -q '^FAIL eco chip database: $(ECO_DIR)/chip_bad/final.def differs' $(ECO_DIR)/chip_bad/compare.log \
	  || { echo "eco-chip-unchanged-bad: the check did not fail on the moved pad"; exit 1; }

# SIGN-OFF OF THE ECO
# The ECO core's run comes before the chip's, which reads its report. The own checks need both runs' parasitics and
# drop, so they follow the chip's run even when it fails, and its verdict then decides.
.PHONY: signoff-eco eco-layouts
eco-layouts: eco eco-chip-gds

signoff-eco:
	$(MAKE) eco eco-chip-gds chip-views
	signoff run -j $(PNR_THREADS) signoff/munia_core_eco.toml --out $(SIGNOFF_OUT)/munia_core_eco $(SIGNOFF_FLAGS)
	signoff run signoff/munia_chip_eco.toml -j $(CHIP_THREADS) --out $(SIGNOFF_OUT)/munia_chip_eco $(SIGNOFF_FLAGS); \
	  echo $$? > $(ECO_DIR)/chip_signoff.status
	$(MAKE) eco-own-checks
	$(MAKE) eco-chip-unchanged
	$(MAKE) eco-mutants
	@exit $$(cat $(ECO_DIR)/chip_signoff.status)

# Every failing case of the ECO's own checks.
.PHONY: eco-own-checks-bad
eco-own-checks-bad: eco-swept-bad eco-chip-unchanged-bad eco-clock-figures-bad eco-mutants-bad

# MUTANTS IN THE ECO'S LOGIC
# Sign-off's draw over the whole design seldom falls into the few lines that the ECO changed, so further draws are
# made inside the register file alone (signoff/munia_core_eco_regs.toml), and every mutant of theirs that lies in
# the ECO's logic must be caught. A draw whose survivor sits there must fail (tests/cases/eco_mutants).
ECO_MUTANT_SEEDS ?= 1 2 3
ECO_MUTANT_DRAWS  = $(foreach seed,$(ECO_MUTANT_SEEDS),$(SIGNOFF_OUT)/eco_mutants_regs$(seed)/mutants/mutants.csv)

# $(call mutant_draws,CONFIG,OUT_STEM,SEEDS): one mutants-only sign-off run for each seed, in OUT_STEM followed by the
# seed.
define mutant_draws
for seed in $(3); do \
  signoff run -j $(THREADS) $(1) --only mutants --seed $$seed --out $(2)$$seed | tail -n 1; done
endef

.PHONY: eco-mutants eco-mutants-bad
eco-mutants:
	@mkdir -p $(ECO_DIR)/own
	$(call mutant_draws,signoff/munia_core_eco_regs.toml,$(SIGNOFF_OUT)/eco_mutants_regs,$(ECO_MUTANT_SEEDS))
	python3 scripts/eco_mutants.py eco/rtl.patch $(ECO_MUTANT_DRAWS) > $(ECO_DIR)/own/eco_mutants.log 2>&1 || true
	@cat $(ECO_DIR)/own/eco_mutants.log
	@$(call own_record,eco_mutants,$(ECO_DIR)/own/eco_mutants.log,$$(tail -n 1 $(ECO_DIR)/own/eco_mutants.log | sed 's/^FAIL [^:]*: //'))

eco-mutants-bad:
	@python3 scripts/eco_mutants.py eco/rtl.patch tests/cases/eco_mutants/mutants.csv > $(ECO_DIR)/eco_mutants_bad.log 2>&1 \
	  && { echo "eco-mutants-bad: the survivor in the ECO's logic passed"; exit 1; } || tail -n 1 $(ECO_DIR)/eco_mutants_bad.log
	@grep -q "^FAIL eco mutants: 1 of 1 mutants in the ECO's logic survived" $(ECO_DIR)/eco_mutants_bad.log \
	  || { echo "eco-mutants-bad: the check did not fail on the survivor"; exit 1; }

# The whole routed ECO core, drawn as route-image draws release 1.0's.
.PHONY: eco-route-image
eco-route-image: $(ECO_PNR_DIR)/final.odb scripts/layout_image.tcl
	$(call route_image,$(ECO_PNR_DIR))

# Picture of the changed area for the record.
.PHONY: eco-image
eco-image: $(ECO_PNR_DIR)/final.odb scripts/eco_image.tcl
	IMAGE_DEF=$(ECO_PNR_DIR)/final.def IMAGE_CHANGES=$(ECO_PNR_DIR)/reports/eco_changes.txt \
	  IMAGE_PNG=$(ECO_PNR_DIR)/reports/eco_area.png IMAGE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/eco_image.tcl > $(ECO_PNR_DIR)/logs/image.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/logs/image.log; exit 1; }
	@grep '^eco image' $(ECO_PNR_DIR)/logs/image.log

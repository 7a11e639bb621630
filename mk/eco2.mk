# ECO 2: CROSSTALK
# A metal-only change on ECO 1's routed core. The clock trunks without a rule and the nets in
# flow/eco_crosstalk_nets.txt take the clock trunks' non-default rule (twice the spacing) and are rerouted; no cell is
# added, removed, moved or resized, so the netlist is ECO 1's and the chip keeps release 1.0's database with the new
# core's GDS and views.
ECO2_DIR       := $(BUILD)/eco2
ECO2_PNR_DIR   := $(ECO2_DIR)/core/pnr
ECO2_VIEWS_DIR := $(ECO2_DIR)/core/views
ECO2_CHIP_DIR  := $(abspath $(ECO2_DIR)/chip/pnr)
ECO2_NETS      := flow/eco_crosstalk_nets.txt
ECO2_BAD_DIR   := $(ECO2_DIR)/bad

# THE ECO ON ECO 1'S ROUTED CORE
# The stage writes 12_eco.odb, the name that flow/final.tcl reads in PNR_RESULTS.
ECO2_PNR_ENV = ECO_BASE=$(ECO_PNR_DIR)/final.odb XTALK_NETS=$(ECO2_NETS) CORE_SDC=$(CORE_SDC) \
               PNR_RESULTS=$(ECO2_PNR_DIR) TIMING_MODE=flow PNR_HOOKS=$(PNR_HOOKS) PNR_ECO_HOOKS=$(PNR_ECO_HOOKS)
ECO2_STEP    = @mkdir -p $(ECO2_PNR_DIR)/logs; set -o pipefail; \
               $(ECO2_PNR_ENV) $(PNR) -threads $(PNR_THREADS) -exit $< > $(ECO2_PNR_DIR)/logs/$(basename $(@F)).log 2>&1 \
               || { tail -n 30 $(ECO2_PNR_DIR)/logs/$(basename $(@F)).log; exit 1; }

.PHONY: eco2 eco2-layout eco2-gds eco2-views eco2-chip-gds eco2-layouts
eco2: eco2-gds eco2-views
eco2-layout: $(ECO2_PNR_DIR)/final.odb
eco2-layouts: eco2 eco2-chip-gds

$(ECO2_PNR_DIR)/12_eco.odb: flow/eco_crosstalk.tcl $(PNR_COMMON) flow/load_corners.tcl $(ECO2_NETS) $(PNR_ECO_HOOKS) \
    $(ECO_PNR_DIR)/final.odb
	$(ECO2_STEP)
	@grep '^eco crosstalk: [0-9]' $(ECO2_PNR_DIR)/logs/12_eco.log

$(ECO2_PNR_DIR)/final.odb: flow/final.tcl flow/extract_corners.tcl $(ECO2_PNR_DIR)/12_eco.odb
	$(ECO2_STEP)

eco2-gds: $(ECO2_PNR_DIR)/final.gds

$(ECO2_PNR_DIR)/final.gds: scripts/def_to_gds.py $(ECO2_PNR_DIR)/final.odb
	$(call core_gds,$(ECO2_PNR_DIR))

# VIEWS OF THE ECO 2 CORE
ECO2_VIEW_SDC   = $(ECO2_VIEWS_DIR)/munia_core_views.sdc
ECO2_VIEW_FILES = $(subst $(VIEWS_DIR),$(ECO2_VIEWS_DIR),$(VIEW_FILES))

eco2-views: $(ECO2_VIEW_FILES)

$(ECO2_VIEW_SDC): $(PNR_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(ECO2_VIEWS_DIR)/munia_core_%.lib: flow/views.tcl $(ECO2_VIEW_SDC) $(ECO2_PNR_DIR)/final.odb
	$(ECO2_PNR_ENV) PNR_VIEWS=$(ECO2_VIEWS_DIR) VIEW_CORNER=$* VIEW_SDC=$(ECO2_VIEW_SDC) $(PNR) -threads $(PNR_THREADS) \
	  -exit flow/views.tcl > $(ECO2_PNR_DIR)/logs/views_$*.log 2>&1 || { tail -n 30 $(ECO2_PNR_DIR)/logs/views_$*.log; exit 1; }

$(ECO2_VIEWS_DIR)/munia_core.lef $(ECO2_VIEWS_DIR)/munia_core.sdc: $(ECO2_VIEWS_DIR)/munia_core_slow.lib

$(ECO2_VIEWS_DIR)/munia_core_%.spef: $(ECO2_PNR_DIR)/final.odb
	cp $(ECO2_PNR_DIR)/final_$*.spef $@

$(ECO2_VIEWS_DIR)/munia_core.v: $(ECO2_PNR_DIR)/final.odb
	cp $(ECO2_PNR_DIR)/final.v $@

# THE CHIP WITH THE ECO 2 CORE
eco2-chip-gds: $(ECO2_CHIP_DIR)/final.gds $(ECO2_CHIP_DIR)/final.def

$(ECO2_CHIP_DIR)/final.def: $(CHIP_PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(CHIP_PNR_DIR)/final.def $(CHIP_PNR_DIR)/final.v $(@D)/

$(ECO2_CHIP_DIR)/final_unsealed.gds: flow/chip/def2gds.py $(CHIP_PNR_DIR)/final.odb $(ECO2_PNR_DIR)/final.gds
	@mkdir -p $(@D)/logs
	$(call chip_unsealed,$(ECO2_CHIP_DIR),$(ECO2_PNR_DIR)/final.gds)

$(ECO2_CHIP_DIR)/final_sealed.gds: $(ECO2_CHIP_DIR)/final_unsealed.gds
	$(call chip_sealed,$(ECO2_CHIP_DIR))

$(ECO2_CHIP_DIR)/final.gds: flow/chip/fill.py $(ECO2_CHIP_DIR)/final_sealed.gds
	$(call chip_fill,$(ECO2_CHIP_DIR))

# UNCHANGED NETLIST AND CHIP DATABASE
# The core's netlist must be ECO 1's byte for byte, and the chip's DEF and netlist release 1.0's. A netlist with one
# cell resized must fail.
ECO2_COMPARE = if cmp -s $(ECO_PNR_DIR)/final.v $(1)/final.v; then echo "same core final.v"; \
                 else echo "FAIL eco2 databases: $(1)/final.v differs from $(ECO_PNR_DIR)/final.v"; exit 1; fi; \
               $(call ECO_CHIP_COMPARE,$(2))

.PHONY: eco2-unchanged eco2-unchanged-bad
eco2-unchanged: $(ECO2_PNR_DIR)/final.odb $(ECO2_CHIP_DIR)/final.def
	@mkdir -p $(ECO2_DIR)/own
	@($(call ECO2_COMPARE,$(ECO2_PNR_DIR),$(ECO2_CHIP_DIR))) > $(ECO2_DIR)/own/unchanged.log 2>&1 || true
	@cat $(ECO2_DIR)/own/unchanged.log
	@$(call own_record,eco2_databases,$(ECO2_DIR)/own/unchanged.log,$$(tail -n 1 $(ECO2_DIR)/own/unchanged.log | sed 's/^FAIL [^:]*: //'))

eco2-unchanged-bad: $(ECO2_PNR_DIR)/final.odb $(ECO2_CHIP_DIR)/final.def
	@mkdir -p $(ECO2_BAD_DIR)/netlist
	sed '0,/sg13g2_inv_2 /s//sg13g2_inv_4 /' $(ECO2_PNR_DIR)/final.v > $(ECO2_BAD_DIR)/netlist/final.v
	@($(call ECO2_COMPARE,$(ECO2_BAD_DIR)/netlist,$(ECO2_CHIP_DIR))) > $(ECO2_BAD_DIR)/netlist/compare.log 2>&1 \
	  && { echo "eco2-unchanged-bad: the resized cell passed"; exit 1; } || tail -n 1 $(ECO2_BAD_DIR)/netlist/compare.log
	@grep -q '^FAIL eco2 databases: $(ECO2_BAD_DIR)/netlist/final.v differs' $(ECO2_BAD_DIR)/netlist/compare.log \
	  || { echo "eco2-unchanged-bad: the check did not fail on the resized cell"; exit 1; }

# OWN CHECKS ON THE ECO 2 LAYOUTS
# Every own check of the releases on the ECO 2 core and the chip around it. A miss stands in the pending list under
# the check's key with eco2_ in front. The crosstalk bound is not among them: ECO 2's layouts must miss its extended
# case, which own-crosstalk-bad shows, and implementation 2 mends.
ECO2_CORE_SIGNOFF := $(SIGNOFF_OUT)/munia_core_eco2
ECO2_CHIP_SIGNOFF := $(SIGNOFF_OUT)/munia_chip_eco2
ECO2_OWN_SETTINGS  = OWN_DIR=$(ECO2_DIR)/own OWN_KEY_PREFIX=eco2_ GATE_BENCH_DIR=$(ECO_SRC)/tb/gate \
                     OWN_NETLIST=$(ECO2_PNR_DIR)/final.v OWN_DEF=$(ECO2_PNR_DIR)/final.def \
                     CAPTURE_REFERENCE=$(ECO_SYNTH_NETLIST) CORE_LEF=$(ECO2_VIEWS_DIR)/munia_core.lef \
                     CORE_SIGNOFF=$(ECO2_CORE_SIGNOFF) CHIP_SIGNOFF=$(ECO2_CHIP_SIGNOFF) \
                     ANTENNA_CORE_GDS=$(ECO2_PNR_DIR)/final.gds ANTENNA_CHIP_GDS=$(ECO2_CHIP_DIR)/final.gds \
                     CLOCK_REGISTERS='$(ECO_REGISTERS)'

.PHONY: eco2-own-checks
eco2-own-checks: $(ECO_SRC)/.patched
	$(MAKE) own-checks $(ECO2_OWN_SETTINGS)
	$(MAKE) clock-figures $(ECO2_OWN_SETTINGS)
	$(MAKE) timing-reports $(ECO2_OWN_SETTINGS)

# SIGN-OFF OF ECO 2
# The core's run comes before the chip's, which reads its report; the own checks follow the chip's run even when it
# fails, and its verdict then decides.
.PHONY: signoff-eco2
signoff-eco2:
	$(MAKE) eco2-layouts chip-views
	signoff run -j $(PNR_THREADS) signoff/munia_core_eco2.toml --out $(ECO2_CORE_SIGNOFF) $(SIGNOFF_FLAGS)
	signoff run signoff/munia_chip_eco2.toml -j $(CHIP_THREADS) --out $(ECO2_CHIP_SIGNOFF) $(SIGNOFF_FLAGS); \
	  echo $$? > $(ECO2_DIR)/chip_signoff.status
	$(MAKE) eco2-own-checks; echo $$? > $(ECO2_DIR)/own_checks.status
	$(MAKE) eco2-unchanged
	@exit $$(( $$(cat $(ECO2_DIR)/chip_signoff.status) || $$(cat $(ECO2_DIR)/own_checks.status) ))

# The whole routed ECO 2 core, drawn as route-image draws release 1.0's.
.PHONY: eco2-route-image
eco2-route-image: $(ECO2_PNR_DIR)/final.odb scripts/layout_image.tcl
	$(call route_image,$(ECO2_PNR_DIR))

# FAILING CASES
.PHONY: eco2-own-checks-bad
eco2-own-checks-bad: eco2-bad eco2-unchanged-bad

# Each of the stage's cases must stop it with its message and leave no database: a cell moved after the route, a
# listed net's wire deleted after it, a wiring check that returns nothing, and no router hooks at all.
ECO2_BAD_CASES := moved:instances.added,.removed.or.changed open:opens.or.dead.ends empty_count:not.a.count \
                  no_hooks:no.metal-only.route.options
.PHONY: eco2-bad
eco2-bad: $(ECO_PNR_DIR)/final.odb
	@for entry in $(ECO2_BAD_CASES); do \
	  name=$${entry%%:*}; message=$$(echo $${entry#*:} | tr . ' '); dir=$(ECO2_BAD_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  overrides=; hooks=$(PNR_ECO_HOOKS); \
	  case $$name in moved|open) overrides=tests/cases/eco_crosstalk/$$name.tcl ;; \
	    empty_count) hooks=tests/cases/eco_crosstalk/empty_count.tcl ;; no_hooks) hooks= ;; esac; \
	  $(ECO2_PNR_ENV) PNR_RESULTS=$$dir PNR_OVERRIDES=$$overrides PNR_ECO_HOOKS=$$hooks \
	    $(PNR) -threads $(PNR_THREADS) -exit flow/eco_crosstalk.tcl > $$dir/stage.log 2>&1 \
	    && { echo "eco2-bad: $$name passed the stage"; exit 1; }; \
	  grep -q "eco crosstalk: .*$$message" $$dir/stage.log && [ ! -e $$dir/12_eco.odb ] \
	    || { echo "eco2-bad: $$name did not stop the stage with '$$message'"; tail -n 5 $$dir/stage.log; exit 1; }; \
	  echo "eco2-bad: $$name stops the stage: $$(grep -m1 -o "eco crosstalk: .*$$message.*" $$dir/stage.log)"; \
	done

# The nets that ECO 2 rerouted under the rule, over the SRAMs alone.
.PHONY: eco2-image
eco2-image: $(ECO2_PNR_DIR)/final.odb scripts/eco2_image.tcl
	IMAGE_DEF=$(ECO2_PNR_DIR)/final.def IMAGE_CHANGES=$(ECO2_PNR_DIR)/reports/eco_crosstalk_changed.txt \
	  IMAGE_PNG=$(ECO2_PNR_DIR)/reports/ruled_nets.png IMAGE_RESOLUTION=3.5 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/eco2_image.tcl > $(ECO2_PNR_DIR)/logs/image_ruled.log 2>&1 \
	  || { tail -n 20 $(ECO2_PNR_DIR)/logs/image_ruled.log; exit 1; }
	@grep '^eco2 image' $(ECO2_PNR_DIR)/logs/image_ruled.log

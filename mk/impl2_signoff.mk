# IMPLEMENTATION 2: VIEWS, CHIP AND SIGN-OFF
# The routed core of mk/impl2.mk streamed to GDS, its timing views, and the chip around it. The chip keeps release
# 1.0's database with the new core's GDS merged in, as for the ECOs, which holds only while the new core's abstract
# is release 1.0's.
IMPL2_VIEWS_DIR := $(IMPL2_DIR)/core/views
IMPL2_CHIP_DIR  := $(abspath $(IMPL2_DIR)/chip/pnr)
IMPL2_OWN_DIR   := $(IMPL2_DIR)/own
IMPL2_BAD_DIR   := $(IMPL2_DIR)/bad

.PHONY: impl2 impl2-gds impl2-views impl2-chip-gds impl2-layouts
impl2: impl2-gds impl2-views
impl2-layouts: impl2 impl2-chip-gds

impl2-gds: $(IMPL2_PNR_DIR)/final.gds

$(IMPL2_PNR_DIR)/final.gds: scripts/def_to_gds.py $(IMPL2_PNR_DIR)/final.odb
	$(call core_gds,$(IMPL2_PNR_DIR))

# VIEWS OF THE IMPLEMENTATION 2 CORE
# Each corner's model reads final_CORNER.spef beside the database, the rules' extraction of the final layout.
IMPL2_VIEW_SDC    = $(IMPL2_VIEWS_DIR)/munia_core_views.sdc
IMPL2_VIEW_FILES  = $(subst $(VIEWS_DIR),$(IMPL2_VIEWS_DIR),$(VIEW_FILES))
IMPL2_VIEW_LIBS   = $(foreach corner,slow typ fast,$(IMPL2_VIEWS_DIR)/munia_core_$(corner).lib)
IMPL2_VIEW_SPEFS  = $(foreach corner,slow typ fast,$(IMPL2_VIEWS_DIR)/munia_core_$(corner).spef)

impl2-views: $(IMPL2_VIEW_FILES)

$(IMPL2_VIEW_SDC): $(PNR_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(IMPL2_VIEW_LIBS): $(IMPL2_VIEWS_DIR)/munia_core_%.lib: flow/views.tcl $(IMPL2_VIEW_SDC) $(IMPL2_PNR_DIR)/final.odb \
    $(IMPL2_PNR_DIR)/final_%.spef
	$(IMPL2_ENV) PNR_VIEWS=$(IMPL2_VIEWS_DIR) VIEW_CORNER=$* VIEW_SDC=$(IMPL2_VIEW_SDC) $(PNR) -threads $(PNR_THREADS) \
	  -exit flow/views.tcl > $(IMPL2_PNR_DIR)/logs/views_$*.log 2>&1 || { tail -n 30 $(IMPL2_PNR_DIR)/logs/views_$*.log; exit 1; }

$(IMPL2_VIEWS_DIR)/munia_core.lef $(IMPL2_VIEWS_DIR)/munia_core.sdc: $(IMPL2_VIEWS_DIR)/munia_core_slow.lib

$(IMPL2_VIEW_SPEFS): $(IMPL2_VIEWS_DIR)/munia_core_%.spef: $(IMPL2_PNR_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(IMPL2_VIEWS_DIR)/munia_core.v: $(IMPL2_PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(IMPL2_PNR_DIR)/final.v $@

# SAME ABSTRACT AS RELEASE 1.0
# Release 1.0's chip database holds the core by its abstract, so the chip is only copied while the new core's LEF
# equals release 1.0's in outline, pins, layers and obstructions. The antenna areas of the pins follow the core's own
# wiring and differ, as ECO 2's did; the chip's nets to the pins are judged by sign-off's antenna check and our strict
# deck on the chip's GDS. A LEF with one pin moved must fail.
IMPL2_LEF_COMPARE = if cmp -s <(grep -v ANTENNA $(VIEWS_DIR)/munia_core.lef) <(grep -v ANTENNA $(1)); then \
                      echo "same core abstract but for antenna areas, $$(grep -c ANTENNA $(1)) lines"; \
                      else echo "FAIL impl2 core abstract: $(1) differs from $(VIEWS_DIR)/munia_core.lef"; exit 1; fi

# THE CHIP WITH THE IMPLEMENTATION 2 CORE
impl2-chip-gds: $(IMPL2_CHIP_DIR)/final.gds $(IMPL2_CHIP_DIR)/final.def

$(IMPL2_CHIP_DIR)/final.def: $(CHIP_PNR_DIR)/final.odb $(IMPL2_VIEWS_DIR)/munia_core.lef
	@$(call IMPL2_LEF_COMPARE,$(IMPL2_VIEWS_DIR)/munia_core.lef)
	@mkdir -p $(@D)
	cp $(CHIP_PNR_DIR)/final.def $(CHIP_PNR_DIR)/final.v $(@D)/

$(IMPL2_CHIP_DIR)/final_unsealed.gds: flow/chip/def2gds.py $(IMPL2_CHIP_DIR)/final.def $(IMPL2_PNR_DIR)/final.gds
	@mkdir -p $(@D)/logs
	$(call chip_unsealed,$(IMPL2_CHIP_DIR),$(IMPL2_PNR_DIR)/final.gds)

$(IMPL2_CHIP_DIR)/final_sealed.gds: $(IMPL2_CHIP_DIR)/final_unsealed.gds
	$(call chip_sealed,$(IMPL2_CHIP_DIR))

$(IMPL2_CHIP_DIR)/final.gds: flow/chip/fill.py $(IMPL2_CHIP_DIR)/final_sealed.gds
	$(call chip_fill,$(IMPL2_CHIP_DIR))

# UNCHANGED ABSTRACT AND CHIP DATABASE
# The core's abstract must be release 1.0's but for antenna areas, and the chip's DEF and netlist release 1.0's, byte
# for byte.
.PHONY: impl2-unchanged impl2-unchanged-bad
impl2-unchanged: $(IMPL2_VIEWS_DIR)/munia_core.lef $(IMPL2_CHIP_DIR)/final.def
	@mkdir -p $(IMPL2_OWN_DIR)
	@($(call IMPL2_LEF_COMPARE,$(IMPL2_VIEWS_DIR)/munia_core.lef); $(call ECO_CHIP_COMPARE,$(IMPL2_CHIP_DIR))) \
	  > $(IMPL2_OWN_DIR)/unchanged.log 2>&1 || true
	@cat $(IMPL2_OWN_DIR)/unchanged.log
	@$(call own_record,impl2_databases,$(IMPL2_OWN_DIR)/unchanged.log,$$(tail -n 1 $(IMPL2_OWN_DIR)/unchanged.log | sed 's/^FAIL [^:]*: //'))

# Release 1.0's abstract itself with the first rectangle of pin dd_clk moved by one grid step (5 nm), so that the
# moved pin is the only difference.
impl2-unchanged-bad: $(VIEWS_DIR)/munia_core.lef
	@mkdir -p $(IMPL2_BAD_DIR)/abstract
	awk '/^ *PIN dd_clk$$/ { pin = 1 } pin && !moved && /^ *RECT / { $$2 = sprintf("%.3f", $$2 + 0.005); \
	  $$4 = sprintf("%.3f", $$4 + 0.005); moved = 1 } { print }' $< > $(IMPL2_BAD_DIR)/abstract/munia_core.lef
	@test "$$(diff $< $(IMPL2_BAD_DIR)/abstract/munia_core.lef | grep -c '^>')" = 1 \
	  || { echo "impl2-unchanged-bad: the copy does not differ in exactly one line"; exit 1; }
	@($(call IMPL2_LEF_COMPARE,$(IMPL2_BAD_DIR)/abstract/munia_core.lef)) > $(IMPL2_BAD_DIR)/abstract/compare.log 2>&1 \
	  && { echo "impl2-unchanged-bad: the moved pin passed"; exit 1; } || tail -n 1 $(IMPL2_BAD_DIR)/abstract/compare.log
	@grep -q '^FAIL impl2 core abstract: $(IMPL2_BAD_DIR)/abstract/munia_core.lef differs' $(IMPL2_BAD_DIR)/abstract/compare.log \
	  || { echo "impl2-unchanged-bad: the check did not fail on the moved pin"; exit 1; }

# OWN CHECKS ON THE IMPLEMENTATION 2 LAYOUTS
# Every own check of the releases, the crosstalk bound included, on the new core and the chip around it. A miss
# stands in the pending list under the check's key with impl2_ in front. Each check runs even when one before it
# has failed, and any failure then fails the target.
IMPL2_CORE_SIGNOFF := $(SIGNOFF_OUT)/munia_core_v2
IMPL2_CHIP_SIGNOFF := $(SIGNOFF_OUT)/munia_chip_v2
IMPL2_OWN_SETTINGS  = OWN_DIR=$(IMPL2_OWN_DIR) OWN_KEY_PREFIX=impl2_ GATE_BENCH_DIR=$(ECO_SRC)/tb/gate \
                      OWN_NETLIST=$(IMPL2_PNR_DIR)/final.v OWN_DEF=$(IMPL2_PNR_DIR)/final.def \
                      CAPTURE_REFERENCE=$(ECO_SYNTH_NETLIST) CORE_LEF=$(IMPL2_VIEWS_DIR)/munia_core.lef \
                      CORE_SIGNOFF=$(IMPL2_CORE_SIGNOFF) CHIP_SIGNOFF=$(IMPL2_CHIP_SIGNOFF) \
                      ANTENNA_CORE_GDS=$(IMPL2_PNR_DIR)/final.gds ANTENNA_CHIP_GDS=$(IMPL2_CHIP_DIR)/final.gds \
                      CLOCK_REGISTERS='$(ECO_REGISTERS)'

.PHONY: impl2-own-checks
impl2-own-checks: $(ECO_SRC)/.patched
	@status=0; for check in own-checks own-crosstalk clock-figures timing-reports; do \
	  $(MAKE) $$check $(IMPL2_OWN_SETTINGS) || status=1; done; exit $$status

# SIGN-OFF OF IMPLEMENTATION 2
# The core's run comes before the chip's, which reads its report; the own checks follow the chip's run even when it
# fails, and its verdict then decides.
.PHONY: signoff-impl2
signoff-impl2:
	$(MAKE) impl2-layouts chip-views
	signoff run -j 6 signoff/munia_core_v2.toml --out $(IMPL2_CORE_SIGNOFF) $(SIGNOFF_FLAGS)
	signoff run signoff/munia_chip_v2.toml -j $(CHIP_THREADS) --out $(IMPL2_CHIP_SIGNOFF) $(SIGNOFF_FLAGS); \
	  echo $$? > $(IMPL2_DIR)/chip_signoff.status
	$(MAKE) impl2-own-checks; echo $$? > $(IMPL2_DIR)/own_checks.status
	$(MAKE) impl2-unchanged
	@exit $$(( $$(cat $(IMPL2_DIR)/chip_signoff.status) || $$(cat $(IMPL2_DIR)/own_checks.status) ))

# The whole routed core, drawn as route-image draws release 1.0's.
.PHONY: impl2-route-image
impl2-route-image: $(IMPL2_PNR_DIR)/final.odb scripts/layout_image.tcl
	$(call route_image,$(IMPL2_PNR_DIR))

# LANDING CHECKS
# The flow through placement held to the floorplan and scan targets, with no constraint that matched nothing, and
# the placed netlist proved equal to the patched RTL with the hints of the patched RTL's synthesis.
.PHONY: impl2-pnr-ci impl2-equiv impl2-early
impl2-pnr-ci: $(IMPL2_PNR_DIR)/6_place.odb
	python3 scripts/check_floorplan.py --lanes $(PNR_LANES) $(IMPL2_PNR_DIR)/6_place.def
	@if grep -H -E "WARNING.*not found" $(IMPL2_PNR_DIR)/logs/[1-6]_*.log; then \
	  echo "impl2-pnr-ci: constraints name objects that the netlist lacks"; exit 1; fi
	@cat $(IMPL2_PNR_DIR)/reports/6_place_wns.rpt

impl2-equiv: $(IMPL2_PNR_DIR)/6_place.odb
	$(EQUIV_RUN) $(IMPL2_PNR_DIR)/6_place.v $(ECO_SYNTH_DIR)/files.f $(IMPL2_DIR)/core/equiv_place $(ECO_SYNTH_DIR)/stages

impl2-early: $(IMPL2_PNR_DIR)/6_place.odb
	signoff run signoff/munia_core_v2.toml --early $(IMPL2_PNR_DIR)/6_place.def --out $(SIGNOFF_OUT)/ci_core_v2_early

# IMPLEMENTATION 2
# Release 1.3's function (release 1.0's RTL with ECO 1's patch, as make eco applies it) laid out again from the
# patched RTL's synthesis, in release 1.0's outline, ring, pad order and pinout, with every clock net shielded by
# wires tied to the supply grid and the repairs after routing on the crosstalk bound's parasitics (doc/plan.rst,
# "Implementation 2"). Release 1.0's, ECO 1's and ECO 2's stages stay as they are; the stages up to placement are
# release 1.0's scripts run on the patched netlist with this implementation's settings, in a folder of its own.
IMPL2_DIR      := $(BUILD)/impl2
IMPL2_PNR_DIR  := $(IMPL2_DIR)/core/pnr
IMPL2_SETTINGS := flow/impl2/settings.tcl
IMPL2_TRIAL    ?=
IMPL2_COMMON   := $(PNR_COMMON) $(IMPL2_SETTINGS)
IMPL2_ENV       = CORE_NETLIST=$(ECO_SYNTH_NETLIST) CORE_SDC=$(CORE_SDC) PNR_RESULTS=$(IMPL2_PNR_DIR) TIMING_MODE=flow \
                  PNR_LANES=$(PNR_LANES) PNR_OVERRIDES=$(IMPL2_SETTINGS) IMPL2_TRIAL=$(IMPL2_TRIAL) PNR_HOOKS=$(PNR_HOOKS) \
                  IMPL2_CLOCK_HOOKS=$(PNR_CLOCK_HOOKS)
IMPL2_STEP      = @mkdir -p $(IMPL2_PNR_DIR)/logs; set -o pipefail; \
                  $(IMPL2_ENV) $(IMPL2_STAGE_ENV) $(PNR) -threads $(PNR_THREADS) -exit $< > $(IMPL2_PNR_DIR)/logs/$(basename $(@F)).log 2>&1 \
                  || { tail -n 30 $(IMPL2_PNR_DIR)/logs/$(basename $(@F)).log; exit 1; }

.PHONY: impl2-floorplan impl2-place impl2-route
impl2-floorplan: $(IMPL2_PNR_DIR)/1_floorplan.odb
impl2-place: $(IMPL2_PNR_DIR)/6_place.odb
impl2-route: $(IMPL2_PNR_DIR)/10_route.odb

# The outline is release 1.0's: the floorplan stage sizes the core from the cells, so the patched netlist must give
# the same die, or the stage fails here.
$(IMPL2_PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl $(IMPL2_COMMON) $(ECO_SYNTH_NETLIST) $(CORE_SDC) $(PNR_DIR)/1_floorplan.odb
	$(IMPL2_STEP)
	@cmp -s <(grep -m1 '^DIEAREA' $(PNR_DIR)/1_floorplan.def) <(grep -m1 '^DIEAREA' $(IMPL2_PNR_DIR)/1_floorplan.def) \
	  || { echo "impl2: the die differs from release 1.0's"; rm -f $@; exit 1; }

$(IMPL2_PNR_DIR)/2_scan_swap.odb: flow/scan_swap.tcl $(IMPL2_PNR_DIR)/1_floorplan.odb
	$(IMPL2_STEP)

$(IMPL2_PNR_DIR)/3_pdn.odb: flow/pdn.tcl $(IMPL2_PNR_DIR)/2_scan_swap.odb
	$(IMPL2_STEP)

$(IMPL2_PNR_DIR)/4_global_place.odb: flow/global_place.tcl $(IMPL2_PNR_DIR)/3_pdn.odb
	$(IMPL2_STEP)

$(IMPL2_PNR_DIR)/5_scan_stitch.odb: flow/scan_stitch.tcl flow/clock_roots.tcl $(IMPL2_PNR_DIR)/4_global_place.odb
	$(IMPL2_STEP)

$(IMPL2_PNR_DIR)/6_place.odb: flow/place.tcl $(IMPL2_PNR_DIR)/5_scan_stitch.odb
	$(IMPL2_STEP)

$(IMPL2_PNR_DIR)/7_cts.odb: flow/impl2/cts.tcl flow/cts.tcl flow/load_corners.tcl flow/stage_reports.tcl $(PNR_HOOKS) \
    $(PNR_CLOCK_HOOKS) $(IMPL2_PNR_DIR)/6_place.odb
	$(IMPL2_STEP)

$(IMPL2_PNR_DIR)/8_global_route.odb: flow/global_route.tcl $(IMPL2_PNR_DIR)/7_cts.odb
	$(IMPL2_STEP)

$(IMPL2_PNR_DIR)/9_antenna.odb: flow/antenna.tcl $(IMPL2_PNR_DIR)/8_global_route.odb
	$(IMPL2_STEP)

$(IMPL2_PNR_DIR)/10_route.odb: flow/detail_route.tcl $(IMPL2_PNR_DIR)/9_antenna.odb
	$(IMPL2_STEP)

# SHIELDS, FILL, REPAIR ON THE BOUND
# After routing every stage reads the rules' extraction: OpenROAD's extractor on the stage's DEF, each corner's file
# scaled as the flow's own are (flow/extract_rules.tcl), and the bound's parasitics made from it by
# scripts/coupling_bound.py, as the crosstalk check makes them from sign-off's. Each repair round reads the bound's
# parasitics of the stage before it.
IMPL2_LAST    ?= 17_repair
IMPL2_SHIELDS := flow/impl2/shields.tcl scripts/clock_shields.py scripts/def_reader.py
IMPL2_REPAIR  := flow/impl2/repair.tcl flow/impl2/port_delays.tcl $(IMPL2_SHIELDS) flow/load_corners.tcl flow/stage_reports.tcl

.PHONY: impl2-layout impl2-timing
impl2-layout: $(IMPL2_PNR_DIR)/final.odb
impl2-timing: $(IMPL2_PNR_DIR)/reports/final_bound_wns.rpt

# The final layout must meet setup and hold at both corners on the rules' extraction and under the bound, and each
# SRAM's clock must lead its read-side capture registers at both corners; else the timing stage fails.

$(IMPL2_PNR_DIR)/11_shields.odb: flow/impl2/shield_fill.tcl $(IMPL2_SHIELDS) $(IMPL2_PNR_DIR)/10_route.odb
	$(IMPL2_STEP)
	@tail -n 8 $(IMPL2_PNR_DIR)/11_shields_routed_shields.rpt

# $(call impl2_parasitics,STAGE): rules/STAGE.spef with each corner's file beside it, and bound/STAGE_CORNER.spef
define impl2_parasitics
$(IMPL2_PNR_DIR)/rules/$(1).spef: flow/extract_rules.tcl flow/settings.tcl $(IMPL2_PNR_DIR)/$(1).odb
	@mkdir -p $$(@D)/logs
	RULES_DEF=$(IMPL2_PNR_DIR)/$(1).def RULES_SPEF_STEM=$(IMPL2_PNR_DIR)/rules/$(1) \
	  openroad -threads $(PNR_THREADS) -exit flow/extract_rules.tcl > $$(@D)/logs/$(1).log 2>&1 \
	  || { rm -f $$(@D)/$(1)*.spef; tail -n 30 $$(@D)/logs/$(1).log; exit 1; }

$(IMPL2_PNR_DIR)/bound/$(1)_%.spef: scripts/coupling_bound.py scripts/net_geometry.py scripts/rcx_deck.py \
    $(IMPL2_PNR_DIR)/rules/$(1).spef
	@mkdir -p $$(@D)/logs
	cd scripts && python3 coupling_bound.py --spef $(abspath $(IMPL2_PNR_DIR))/rules/$(1)_$$*.spef \
	  --def $(abspath $(IMPL2_PNR_DIR))/$(1).def --rules $(XTALK_RULES) --tech-lef $(XTALK_TECH_LEF) \
	  --out $$(abspath $$@) > $$(abspath $$(@D))/logs/$(1)_$$*.log 2>&1 \
	  || { rm -f $$(abspath $$@); tail -n 20 $$(abspath $$(@D))/logs/$(1)_$$*.log; exit 1; }
endef
$(foreach stage,11_shields 12_repair 13_repair 14_repair 15_repair 16_repair 17_repair final,$(eval $(call impl2_parasitics,$(stage))))

# $(call impl2_repair,IN,OUT,PORTS,MODE,SETUP): a repair round on IN's bound parasitics under the constraints' mode
# MODE; PORTS=1 adds the interface delay cells, SETUP=0 repairs hold alone. The flow's mode holds every path of
# operation; shift is the test modes', whose clock muxes put the framer, AFE and SPI flops on clk. The repairs time the
# wires that they change on estimates, which count the coupling that the bound takes off early arrivals, so the last
# round mends hold alone and adds only delay.
define impl2_repair
$(IMPL2_PNR_DIR)/$(2).odb: private IMPL2_STAGE_ENV = IMPL2_REPAIR_IN=$(1) IMPL2_REPAIR_OUT=$(2) IMPL2_REPAIR_PORTS=$(3) \
  TIMING_MODE=$(4) IMPL2_REPAIR_SETUP=$(5)
$(IMPL2_PNR_DIR)/$(2).odb: $(IMPL2_REPAIR) $(IMPL2_PNR_DIR)/$(1).odb $(foreach corner,slow fast,$(IMPL2_PNR_DIR)/bound/$(1)_$(corner).spef)
	$$(IMPL2_STEP)
	@grep -E '^repair: |^$(2)_before: ' $(IMPL2_PNR_DIR)/logs/$(2).log
endef
$(eval $(call impl2_repair,11_shields,12_repair,1,flow,1))
$(eval $(call impl2_repair,12_repair,13_repair,0,shift,1))
$(eval $(call impl2_repair,13_repair,14_repair,0,flow,1))
$(eval $(call impl2_repair,14_repair,15_repair,0,flow,1))
$(eval $(call impl2_repair,15_repair,16_repair,0,flow,1))
$(eval $(call impl2_repair,16_repair,17_repair,0,flow,0))

# FINAL
$(IMPL2_PNR_DIR)/final.odb: private IMPL2_STAGE_ENV = IMPL2_FINAL_IN=$(IMPL2_LAST)
$(IMPL2_PNR_DIR)/final.odb: flow/impl2/final.tcl flow/impl2/shields.tcl $(IMPL2_PNR_DIR)/$(IMPL2_LAST).odb
	$(IMPL2_STEP)

# The timing views and reports read final_CORNER.spef beside the database.
$(IMPL2_PNR_DIR)/final_%.spef: $(IMPL2_PNR_DIR)/rules/final.spef
	cp $(IMPL2_PNR_DIR)/rules/final_$*.spef $@

$(IMPL2_PNR_DIR)/reports/final_bound_wns.rpt: flow/impl2/final_timing.tcl flow/load_corners.tcl flow/stage_reports.tcl \
    $(foreach corner,slow fast,$(IMPL2_PNR_DIR)/final_$(corner).spef $(IMPL2_PNR_DIR)/bound/final_$(corner).spef)
	$(IMPL2_STEP)
	@cat $(IMPL2_PNR_DIR)/reports/final_wns.rpt $@
	@awk '$$1 ~ /^(slow|fast)$$/ && $$3 < 0 { print "impl2: " FILENAME ": " $$0; bad = 1 } END { exit bad }' \
	  $(IMPL2_PNR_DIR)/reports/final_wns.rpt $@ || { rm -f $@; exit 1; }
	@awk 'NR > 1 && $$NF < 0 { print "impl2: SRAM clock after its capture registers: " $$0; bad = 1 } END { exit bad }' \
	  $(IMPL2_PNR_DIR)/reports/final_macro_clock.rpt || { rm -f $@; exit 1; }

# PICTURES
# The routed core as route-image draws release 1.0's, and its clock nets with their shields over the SRAMs, whole and
# in a window of 46 x 30 um in the filter street between two top straps.
.PHONY: impl2-images
impl2-images: $(IMPL2_PNR_DIR)/final.odb scripts/layout_image.tcl scripts/shield_image.tcl
	$(call route_image,$(IMPL2_PNR_DIR))
	for view in whole window; do \
	  area=$$( [ $$view = window ] && echo "$(IMPL2_IMAGE_WINDOW)" ); \
	  resolution=$$( [ $$view = window ] && echo 0.04 || echo 3.5 ); \
	  IMAGE_DEF=$(IMPL2_PNR_DIR)/final.def IMAGE_RULE=CLOCK_SHIELD IMAGE_PNG=$(IMPL2_PNR_DIR)/reports/shields_$$view.png \
	    IMAGE_RESOLUTION=$$resolution IMAGE_AREA="$$area" QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit scripts/shield_image.tcl > $(IMPL2_PNR_DIR)/logs/image_shields_$$view.log 2>&1 \
	    || { tail -n 20 $(IMPL2_PNR_DIR)/logs/image_shields_$$view.log; exit 1; }; \
	done
IMPL2_IMAGE_WINDOW := 986 600 1032 630

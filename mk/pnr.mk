# LAYOUT OF THE CORE
# Each stage reads the database of the one before and writes its own, with a DEF beside it.
PNR_DIR      ?= $(BUILD)/core/pnr
PNR_THREADS  ?= 8
PNR_NETLIST  ?= $(SYNTH_NETLIST)
PNR_SDC      ?= $(CORE_SDC)
PNR_LANES    ?= $(shell sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' rtl/munia_core.sv 2>/dev/null | head -1)
PNR_COMMON   := flow/settings.tcl flow/read_libraries.tcl flow/load_timing.tcl
PNR_OVERRIDES ?=
PNR_ENV       = CORE_NETLIST=$(PNR_NETLIST) CORE_SDC=$(PNR_SDC) PNR_RESULTS=$(PNR_DIR) TIMING_MODE=flow \
                PNR_LANES=$(PNR_LANES) PNR_OVERRIDES=$(PNR_OVERRIDES) PNR_HOOKS=$(PNR_HOOKS)
PNR_STEP      = @mkdir -p $(PNR_DIR)/logs; set -o pipefail; \
                $(PNR_ENV) $(PNR) -threads $(PNR_THREADS) -exit $< > $(PNR_DIR)/logs/$(basename $(@F)).log 2>&1 \
                || { tail -n 30 $(PNR_DIR)/logs/$(basename $(@F)).log; exit 1; }

.PHONY: floorplan place route gds route-image pnr-reports check-floorplan check-floorplan-bad layout-image pnr-early pnr-ci

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/6_place.odb
route: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST) $(PNR_SDC)
	$(PNR_STEP)

$(PNR_DIR)/2_scan_swap.odb: flow/scan_swap.tcl $(PNR_DIR)/1_floorplan.odb
	$(PNR_STEP)

$(PNR_DIR)/3_pdn.odb: flow/pdn.tcl $(PNR_DIR)/2_scan_swap.odb
	$(PNR_STEP)

$(PNR_DIR)/4_global_place.odb: flow/global_place.tcl $(PNR_DIR)/3_pdn.odb
	$(PNR_STEP)

$(PNR_DIR)/5_scan_stitch.odb: flow/scan_stitch.tcl flow/clock_roots.tcl $(PNR_DIR)/4_global_place.odb
	$(PNR_STEP)

$(PNR_DIR)/6_place.odb: flow/place.tcl $(PNR_DIR)/5_scan_stitch.odb
	$(PNR_STEP)

$(PNR_DIR)/7_cts.odb: flow/cts.tcl flow/load_corners.tcl flow/stage_reports.tcl $(PNR_HOOKS) $(PNR_DIR)/6_place.odb
	$(PNR_STEP)

$(PNR_DIR)/8_global_route.odb: flow/global_route.tcl $(PNR_DIR)/7_cts.odb
	$(PNR_STEP)

$(PNR_DIR)/9_antenna.odb: flow/antenna.tcl $(PNR_DIR)/8_global_route.odb
	$(PNR_STEP)

$(PNR_DIR)/10_route.odb: flow/detail_route.tcl $(PNR_DIR)/9_antenna.odb
	$(PNR_STEP)

$(PNR_DIR)/11_fill.odb: flow/fill.tcl flow/extract_corners.tcl $(PNR_DIR)/10_route.odb
	$(PNR_STEP)

$(PNR_DIR)/12_eco.odb: flow/eco.tcl flow/extract_corners.tcl $(PNR_DIR)/11_fill.odb
	$(PNR_STEP)

$(PNR_DIR)/final.odb: flow/final.tcl flow/extract_corners.tcl $(PNR_DIR)/12_eco.odb
	$(PNR_STEP)

# GDS
# The router's DEF streamed with the kit's cell layouts; the SRAMs' GDS holds empty placeholder cells.
PNR_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
GDS_EMPTY    := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$$\d+)?

# $(call core_gds,LAYOUT_DIR): LAYOUT_DIR/final.def streamed into LAYOUT_DIR/final.gds.
define core_gds
$(PYTHON_EXE) scripts/def_to_gds.py --tech $(PNR_PLATFORM)/sg13g2.lyt \
  --lef $(PNR_PLATFORM)/lef/sg13g2_tech.lef --lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),--lef $(SRAM_REF)/lef/$(master).lef) \
  --cells $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach master,$(SRAM_MASTERS),--cells $(SRAM_REF)/gds/$(master).gds) \
  --allow-empty '$(GDS_EMPTY)' --top munia_core $(1)/final.def $(1)/final.gds > $(1)/logs/gds.log 2>&1 \
  || { tail -n 20 $(1)/logs/gds.log; exit 1; }
@tail -n 1 $(1)/logs/gds.log
endef

$(PNR_DIR)/final.gds: scripts/def_to_gds.py $(PNR_DIR)/final.odb
	$(call core_gds,$(PNR_DIR))

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, from the constraints without their input drivers.
VIEWS_DIR   ?= $(BUILD)/core/views
VIEW_SDC     = $(VIEWS_DIR)/munia_core_views.sdc
VIEW_FILES   = $(VIEWS_DIR)/munia_core.lef $(foreach corner,slow typ fast,$(VIEWS_DIR)/munia_core_$(corner).lib \
               $(VIEWS_DIR)/munia_core_$(corner).spef) $(VIEWS_DIR)/munia_core.v $(VIEWS_DIR)/munia_core.sdc

.PHONY: views
views: $(VIEW_FILES)

$(VIEW_SDC): $(PNR_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS_DIR)/munia_core_%.lib: flow/views.tcl $(VIEW_SDC) $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	$(PNR_ENV) PNR_VIEWS=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC) $(PNR) -threads $(PNR_THREADS) -exit flow/views.tcl \
	  > $(PNR_DIR)/logs/views_$*.log 2>&1 || { tail -n 30 $(PNR_DIR)/logs/views_$*.log; exit 1; }

$(VIEWS_DIR)/munia_core.lef $(VIEWS_DIR)/munia_core.sdc: $(VIEWS_DIR)/munia_core_slow.lib

$(VIEWS_DIR)/munia_core_%.spef: $(PNR_DIR)/final.odb
	cp $(PNR_DIR)/final_$*.spef $@

$(VIEWS_DIR)/munia_core.v: $(PNR_DIR)/final.odb
	cp $(PNR_DIR)/final.v $@

# SIGN-OFF OF THE CORE
# The whole run takes about 25 minutes, most of it in the decks; the timing run is for turns between layouts.
SIGNOFF_CORE_FLAGS ?=

.PHONY: signoff-core signoff-core-timing
signoff-core: $(PNR_DIR)/final.gds $(VIEW_FILES)
	signoff run -j $(PNR_THREADS) signoff/munia_core.toml --out $(BUILD)/signoff/munia_core $(SIGNOFF_CORE_FLAGS)

signoff-core-timing: $(PNR_DIR)/final.gds
	signoff run -j $(PNR_THREADS) signoff/munia_core.toml --only slack,electrical --out $(BUILD)/signoff/munia_core_timing

# REPORTS
# Density per band from the placement, the global-route overflow of the street and of row B's gap, a picture.
pnr-reports: $(PNR_DIR)/reports/bands.txt $(PNR_DIR)/reports/overflow.txt layout-image

$(PNR_DIR)/reports/bands.txt: scripts/band_density.py scripts/def_reader.py $(PNR_DIR)/6_place.odb
	@mkdir -p $(@D)
	python3 scripts/band_density.py $(PNR_DIR)/6_place.def | tee $@

$(PNR_DIR)/7_route_map.odb: flow/route_map.tcl $(PNR_DIR)/6_place.odb
	$(PNR_STEP)

$(PNR_DIR)/reports/overflow.txt: scripts/overflow_map.py scripts/def_reader.py $(PNR_DIR)/7_route_map.odb
	python3 scripts/overflow_map.py $(PNR_DIR)/6_place.def $(PNR_DIR)/reports/7_congestion.rpt \
	  $(PNR_DIR)/7_route_map.guide | tee $@

layout-image: $(PNR_DIR)/6_place.odb scripts/layout_image.tcl
	IMAGE_DEF=$(PNR_DIR)/6_place.def IMAGE_PNG=$(PNR_DIR)/reports/layout.png IMAGE_RESOLUTION=2.5 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl > $(PNR_DIR)/logs/image.log 2>&1

# Decap placed in the routed core, with each cell's capacitance from the kit's transistor models
.PHONY: decap-figures decap-figures-bad
decap-figures: $(PNR_DIR)/final.odb
	@mkdir -p $(PNR_DIR)/reports
	python3 scripts/decap_capacitance.py --out $(PNR_DIR)/decap --def $(PNR_DIR)/final.def > $(PNR_DIR)/reports/decap.txt 2>&1; \
	  status=$$?; cat $(PNR_DIR)/reports/decap.txt; exit $$status

# A cell that the kit does not have must fail.
decap-figures-bad:
	@mkdir -p $(BUILD)/decap_bad
	@python3 scripts/decap_capacitance.py --out $(BUILD)/decap_bad sg13g2_decap_5 > $(BUILD)/decap_bad/decap.txt 2>&1 \
	  && { echo "decap-figures-bad: an unknown cell exited 0"; exit 1; } || true
	@tail -n 1 $(BUILD)/decap_bad/decap.txt
	@grep -q '^FAIL decap capacitance: no subcircuit for sg13g2_decap_5' $(BUILD)/decap_bad/decap.txt \
	  || { echo "decap-figures-bad: the unknown cell passed"; exit 1; }

# The routed core, small enough to keep under runs/. $(call route_image,LAYOUT_DIR) serves release 1.0 and the ECO.
route_image = IMAGE_DEF=$(1)/final.def IMAGE_PNG=$(1)/reports/final.png IMAGE_RESOLUTION=3.5 \
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl > $(1)/logs/image_final.log 2>&1 \
  || { tail -n 20 $(1)/logs/image_final.log; exit 1; }

route-image: $(PNR_DIR)/final.odb scripts/layout_image.tcl
	$(call route_image,$(PNR_DIR))

# CHECKS
check-floorplan: $(PNR_DIR)/6_place.odb
	python3 scripts/check_floorplan.py --lanes $(PNR_LANES) $(PNR_DIR)/6_place.def

# A hand-made floorplan with a turned macro, a bus pin on the north edge, a pin on TopMetal2, a macro count for
# five lanes and uneven chains must fail on exactly those counts.
check-floorplan-bad:
	@python3 scripts/check_floorplan.py --lanes 5 tests/cases/floorplan_bad.def > $(BUILD)/floorplan_bad.txt; \
	  status=$$?; cat $(BUILD)/floorplan_bad.txt; test $$status -eq 1 || exit 1; \
	  for check in "macro count" "macro rows" "pin sides" "routing layers" "scan chains"; do \
	    grep -q "^FAIL $$check:" $(BUILD)/floorplan_bad.txt || { echo "check-floorplan-bad: $$check passed"; exit 1; }; \
	  done

# The flow through placement for every landing: the checks above, and no constraint that matched nothing.
pnr-ci: check-floorplan check-floorplan-bad
	@if grep -H -E "WARNING.*not found" $(PNR_DIR)/logs/[0-9]_*.log; then \
	  echo "pnr-ci: constraints name objects that the netlist lacks"; exit 1; fi
	@cat $(PNR_DIR)/reports/6_place_wns.rpt

pnr-early: $(PNR_DIR)/6_place.odb
	signoff run signoff/munia_core.toml --early $(PNR_DIR)/6_place.def --out $(BUILD)/signoff_early_core

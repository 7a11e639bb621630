# HAND-OFF
# Every view that chip integration receives, collected into build/handoff/ with a manifest of sizes, SHA-256 sums and
# the commit. The chip's parasitics are those of its sign-off run, so make signoff comes first; the timing reports
# and the BIST, scan and crosstalk results are those that make signoff leaves in the own checks' folder. The views are
# ECO 3's: the core with ECO 1, the crosstalk reroute of ECO 2 and the sweep reference of ECO 3, inside release 1.0's
# chip database.
HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_CORE_GDS     := $(ECO3_PNR_DIR)/final.gds
HANDOFF_VIEWS        := $(ECO3_VIEWS_DIR)
HANDOFF_CHIP_GDS     := $(ECO3_CHIP_DIR)/final.gds
HANDOFF_CHIP_SIGNOFF := $(SIGNOFF_OUT)/munia_chip_eco3
HANDOFF_OWN          := $(ECO3_DIR)/own
HANDOFF_MODES := func bist shift capture
HANDOFF_SPEF  := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_CORE   = munia_core.gds munia_core.lef munia_core.v $(foreach c,slow typ fast,munia_core_$(c).lib munia_core_$(c).spef) \
                 $(foreach m,$(HANDOFF_MODES),munia_core_$(m).sdc)
HANDOFF_CHIP   = munia_chip.gds munia_chip.v $(foreach c,slow typ fast,munia_chip_$(c).spef) \
                 $(foreach m,$(HANDOFF_MODES),munia_chip_$(m).sdc)
HANDOFF_LIST   = $(addprefix core/,$(HANDOFF_CORE)) $(addprefix chip/,$(HANDOFF_CHIP)) doc/pad_order.rst \
                 reports/timing/summary.txt reports/bist_chip.log reports/scan_chip.log reports/capture.log \
                 reports/crosstalk.log

.PHONY: handoff
handoff: $(HANDOFF_CORE_GDS) $(ECO3_VIEW_FILES) $(HANDOFF_CHIP_GDS) $(CHIP_VIEWS)/bondpad_70x70_slow.lib
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/core $(HANDOFF_DIR)/chip $(HANDOFF_DIR)/doc $(HANDOFF_DIR)/reports/timing
	cp $(HANDOFF_CORE_GDS) $(HANDOFF_DIR)/core/munia_core.gds
	cp $(HANDOFF_VIEWS)/munia_core.lef $(HANDOFF_VIEWS)/munia_core.v $(HANDOFF_VIEWS)/munia_core_*.lib \
	  $(HANDOFF_VIEWS)/munia_core_*.spef $(HANDOFF_DIR)/core/
	cp $(HANDOFF_CHIP_GDS) $(HANDOFF_DIR)/chip/munia_chip.gds
	cp $(CHIP_PNR_DIR)/final.v $(HANDOFF_DIR)/chip/munia_chip.v
	for pair in $(HANDOFF_SPEF); do \
	  test -f $(HANDOFF_CHIP_SIGNOFF)/parasitics/$${pair#*:}.spef || { echo "handoff: no chip parasitics, run make signoff first"; exit 1; }; \
	  cp $(HANDOFF_CHIP_SIGNOFF)/parasitics/$${pair#*:}.spef $(HANDOFF_DIR)/chip/munia_chip_$${pair%%:*}.spef; done
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_LEVEL=core TIMING_MODE=$$mode HANDOFF_NETLIST=$(HANDOFF_VIEWS)/munia_core.v HANDOFF_SOURCE_SDC=$(CORE_SDC) \
	    HANDOFF_SDC=$(HANDOFF_DIR)/core/munia_core_$$mode.sdc sta -no_init -exit scripts/handoff_sdc.tcl \
	    > $(HANDOFF_DIR)/sdc_core_$$mode.log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/sdc_core_$$mode.log; exit 1; }; \
	  HANDOFF_LEVEL=chip TIMING_MODE=$$mode HANDOFF_NETLIST=$(CHIP_PNR_DIR)/final.v HANDOFF_SOURCE_SDC=$(CHIP_SDC) \
	    HANDOFF_BONDPAD_LIB=$(CHIP_VIEWS)/bondpad_70x70_slow.lib HANDOFF_CORE_LIB=$(HANDOFF_VIEWS)/munia_core_slow.lib \
	    HANDOFF_SDC=$(HANDOFF_DIR)/chip/munia_chip_$$mode.sdc sta -no_init -exit scripts/handoff_sdc.tcl \
	    > $(HANDOFF_DIR)/sdc_chip_$$mode.log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/sdc_chip_$$mode.log; exit 1; }; \
	done
	rm -f $(HANDOFF_DIR)/sdc_*.log
	cp doc/pad_order.rst $(HANDOFF_DIR)/doc/
	-cp $(HANDOFF_OWN)/timing_reports/*.rpt $(HANDOFF_OWN)/timing_reports/summary.txt $(HANDOFF_DIR)/reports/timing/
	-cp $(HANDOFF_OWN)/bist_chip/bist.log $(HANDOFF_DIR)/reports/bist_chip.log
	-cp $(HANDOFF_OWN)/scan_chip/scan.log $(HANDOFF_DIR)/reports/scan_chip.log
	-cp $(HANDOFF_OWN)/capture/capture.log $(HANDOFF_DIR)/reports/capture.log
	-cp $(HANDOFF_OWN)/crosstalk/bound.log $(HANDOFF_DIR)/reports/crosstalk.log
	printf '%s\n' $(HANDOFF_LIST) > $(BUILD)/handoff_expected.txt
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(BUILD)/handoff_expected.txt > $(BUILD)/handoff_manifest.log; \
	  status=$$?; tail -n 1 $(BUILD)/handoff_manifest.log; exit $$status

# ECO 2 CORE VIEWS FROM THE EXTRACTION RULES
# OpenROAD's extractor reads the routed ECO 2 core by the platform's rules, as sign-off's does, and the router writes
# the core's timing views on those parasitics. The released views of ECO 2 come from the flow's own extraction and
# stay as they are.
ECO2_RULES_DIR       := $(ECO2_DIR)/core/rules
ECO2_RULES_VIEWS_DIR := $(ECO2_DIR)/core/rules_views
ECO2_RULES_CORNERS   := slow typ fast
ECO2_RULES_VIEWS     := $(foreach corner,$(ECO2_RULES_CORNERS),$(ECO2_RULES_VIEWS_DIR)/munia_core_$(corner).lib \
                        $(ECO2_RULES_VIEWS_DIR)/munia_core_$(corner).spef)
ECO2_RULES_SPLIT     := $(ECO2_RULES_DIR)/reports/capacitance_split.txt
ECO2_RULES_ENV        = CORE_SDC=$(CORE_SDC) PNR_RESULTS=$(ECO2_RULES_DIR) TIMING_MODE=flow PNR_HOOKS=$(PNR_HOOKS)

.PHONY: eco2-rules-views
eco2-rules-views: $(ECO2_RULES_VIEWS) $(ECO2_RULES_SPLIT)

# EXTRACTION
# The run writes the nominal file and each corner's beside it. A failed run leaves none of them, so that the next run
# starts again.
$(ECO2_RULES_DIR)/final.spef: flow/extract_rules.tcl flow/settings.tcl $(ECO2_PNR_DIR)/final.odb
	@mkdir -p $(@D)/logs
	RULES_DEF=$(ECO2_PNR_DIR)/final.def RULES_SPEF_STEM=$(ECO2_RULES_DIR)/final \
	  openroad -threads $(PNR_THREADS) -exit flow/extract_rules.tcl > $(@D)/logs/extract.log 2>&1 \
	  || { rm -f $(@D)/final*.spef; tail -n 30 $(@D)/logs/extract.log; exit 1; }

# flow/views.tcl reads the database and each corner's parasitics from one folder. The database is a copy, not a link,
# so that the stage's inputs are its own.
$(ECO2_RULES_DIR)/final.odb: $(ECO2_PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $< $@

# VIEWS
$(ECO2_RULES_VIEWS_DIR)/munia_core_%.lib: flow/views.tcl $(ECO2_VIEW_SDC) $(ECO2_RULES_DIR)/final.odb \
    $(ECO2_RULES_DIR)/final.spef
	@mkdir -p $(@D) $(ECO2_RULES_DIR)/logs
	$(ECO2_RULES_ENV) PNR_VIEWS=$(ECO2_RULES_VIEWS_DIR) VIEW_CORNER=$* VIEW_SDC=$(ECO2_VIEW_SDC) $(PNR) -threads $(PNR_THREADS) \
	  -exit flow/views.tcl > $(ECO2_RULES_DIR)/logs/views_$*.log 2>&1 || { tail -n 30 $(ECO2_RULES_DIR)/logs/views_$*.log; exit 1; }

$(ECO2_RULES_VIEWS_DIR)/munia_core_%.spef: $(ECO2_RULES_DIR)/final.spef
	@mkdir -p $(@D)
	cp $(ECO2_RULES_DIR)/final_$*.spef $@

# CAPACITANCE SPLIT
# The rules' typical parasitics beside the flow's own nominal ones of the same layout
$(ECO2_RULES_SPLIT): scripts/spef_split.py $(ECO2_RULES_DIR)/final.spef $(ECO2_PNR_DIR)/final.odb
	@mkdir -p $(@D)
	python3 scripts/spef_split.py $(ECO2_RULES_DIR)/final_typ.spef $(ECO2_PNR_DIR)/final.spef > $@ || { rm -f $@; exit 1; }
	@cat $@

# EXTRACTION CORRELATION
# The flow's own extraction of ECO 1's routed core, redone with one difference to sign-off's parasitics step at a
# time, against sign-off's parasitics of the same layout: the routed DEF read into a new database, a process corner
# defined, the cut layers' resistances set again, three of the router's extraction options, and last the same script
# in OpenROAD, whose extractor (OpenRCX) sign-off runs. Then the hand check of net1062 against four neighbours that run
# beside it at the rules' smallest distance: parallel run from the DEF times the rules' coupling per um, against each
# file's coupling between the two. Written to build/extraction/correlation.txt (runs/crosstalk-2.rst).
EXTRACTION_DIR     := $(BUILD)/extraction
EXTRACTION_LAYOUT  := $(ECO_PNR_DIR)
EXTRACTION_SIGNOFF := $(SIGNOFF_OUT)/munia_core_eco/parasitics/typ_1p20V_25C.spef
EXTRACTION_PAIRS   := _13146_ net4816 net1058 _15687_
EXTRACTION_VARIANTS := flow:EXT_SOURCE=odb def:EXT_SOURCE=def corner:EXT_CORNER=1 cuts:EXT_CUTS=1 \
                       reach_1:EXT_ARGS=-cc_model+1 reach_0:EXT_ARGS=-cc_model+0 context_0:EXT_ARGS=-context_depth+0 \
                       threshold_1:EXT_ARGS=-coupling_threshold+1

.PHONY: extraction-correlation
extraction-correlation: $(EXTRACTION_LAYOUT)/final.odb $(EXTRACTION_LAYOUT)/final.def
	@mkdir -p $(EXTRACTION_DIR)
	@test -s $(EXTRACTION_SIGNOFF) || { echo "extraction-correlation: no sign-off parasitics $(EXTRACTION_SIGNOFF)"; exit 1; }
	@for variant in $(EXTRACTION_VARIANTS); do \
	  name=$${variant%%:*}; setting=$${variant#*:}; \
	  env "$${setting//+/ }" EXT_ODB=$(EXTRACTION_LAYOUT)/final.odb EXT_DEF=$(EXTRACTION_LAYOUT)/final.def \
	    EXT_SPEF=$(EXTRACTION_DIR)/$$name.spef $(PNR) -threads $(PNR_THREADS) -exit scripts/extraction_variant.tcl \
	    > $(EXTRACTION_DIR)/$$name.log 2>&1 || { tail -n 5 $(EXTRACTION_DIR)/$$name.log; exit 1; }; \
	done
	@EXT_SOURCE=def EXT_DEF=$(EXTRACTION_LAYOUT)/final.def EXT_SPEF=$(EXTRACTION_DIR)/openrcx_def.spef \
	  openroad -threads $(PNR_THREADS) -exit scripts/extraction_variant.tcl > $(EXTRACTION_DIR)/openrcx_def.log 2>&1 \
	  || { tail -n 5 $(EXTRACTION_DIR)/openrcx_def.log; exit 1; }
	@{ echo "Extraction correlation on $(EXTRACTION_LAYOUT)/final.def (nominal capacitance; sign-off's typical file is nominal)"; \
	  python3 scripts/spef_split.py $(EXTRACTION_SIGNOFF) $(foreach v,$(EXTRACTION_VARIANTS),$(EXTRACTION_DIR)/$(firstword $(subst :, ,$(v))).spef) \
	    $(EXTRACTION_DIR)/openrcx_def.spef; \
	  for net in $(EXTRACTION_PAIRS); do echo; \
	    (cd scripts && python3 pair_coupling.py --def $(abspath $(EXTRACTION_LAYOUT))/final.def --rules $(XTALK_RULES) \
	      --tech-lef $(XTALK_TECH_LEF) --nets net1062 $$net --reach 0.3 \
	      --spef flow=$(abspath $(EXTRACTION_DIR))/flow.spef --spef signoff=$(abspath $(EXTRACTION_SIGNOFF)) \
	      --spef openrcx=$(abspath $(EXTRACTION_DIR))/openrcx_def.spef); \
	  done; } > $(EXTRACTION_DIR)/correlation.txt 2>&1 || { cat $(EXTRACTION_DIR)/correlation.txt; exit 1; }
	@cat $(EXTRACTION_DIR)/correlation.txt

# HAND CHECK OF THE EXTENDED BOUND
# net1062 on ECO 2's layout against its three largest neighbours in the extended bound: each parallel run from the DEF
# with the rules' ground column at its spacing less the first row's (scripts/pair_coupling.py --added, which applies
# no shielding), beside the pieces that scripts/coupling_bound.py gave for the same neighbour (nominal fF; its figure
# is lower where a nearer wire shields a run). Needs make own-crosstalk on the ECO 2 layout first.
HAND_CHECK_LOG   := $(ECO2_DIR)/own/crosstalk/extended/core/slow_1p08V_125C.log
HAND_CHECK_NETS  := net934 net1058 net4816

.PHONY: crosstalk-hand-check
crosstalk-hand-check:
	@test -s $(HAND_CHECK_LOG) || { echo "crosstalk-hand-check: no extended parasitics log $(HAND_CHECK_LOG)"; exit 1; }
	@mkdir -p $(EXTRACTION_DIR)
	@for net in $(HAND_CHECK_NETS); do \
	  (cd scripts && python3 pair_coupling.py --def $(abspath $(SIGNOFF_OUT))/munia_core_eco2/layout/final.def \
	    --rules $(XTALK_RULES) --tech-lef $(XTALK_TECH_LEF) --nets net1062 $$net --added) || exit 1; \
	  awk -v net=$$net '/^explain net1062/ { on = 1; next } on && /^  [A-Z]/ && $$NF == net { sum += $$5; print "  script " $$0 } \
	    END { printf "script sum for %s: %.4f fF\n\n", net, sum }' $(HAND_CHECK_LOG); \
	done > $(EXTRACTION_DIR)/hand_check.txt 2>&1 || { cat $(EXTRACTION_DIR)/hand_check.txt; exit 1; }
	@cat $(EXTRACTION_DIR)/hand_check.txt

# COUPLING BY THE WIRE'S OWN CONTEXT
# For comparison with the extended bound: the rules with the ground beyond each table's first row moved into coupling
# (scripts/derived_rules.py), ECO 2's core extracted by them in OpenROAD, and the bound (coupling x2 late, x0 early)
# on the core in func at the slow and fast corners. Not a check of the design (runs/crosstalk-2.rst).
DERIVED_DIR := $(EXTRACTION_DIR)/derived

.PHONY: crosstalk-derived-rules
crosstalk-derived-rules:
	@mkdir -p $(DERIVED_DIR)
	python3 scripts/derived_rules.py $(XTALK_RULES) $(DERIVED_DIR)/derived.rules
	EXT_SOURCE=def EXT_CORNER=1 EXT_DEF=$(SIGNOFF_OUT)/munia_core_eco2/layout/final.def EXT_RULES=$(DERIVED_DIR)/derived.rules \
	  EXT_SPEF=$(DERIVED_DIR)/nominal.spef openroad -threads $(PNR_THREADS) -exit scripts/extraction_variant.tcl \
	  > $(DERIVED_DIR)/extract.log 2>&1 || { tail -n 5 $(DERIVED_DIR)/extract.log; exit 1; }
	sed 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' $(DERIVED_DIR)/nominal.spef > $(DERIVED_DIR)/slow_1p08V_125C.spef
	sed 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' $(DERIVED_DIR)/nominal.spef > $(DERIVED_DIR)/fast_1p32V_m40C.spef
	python3 scripts/spef_split.py $(DERIVED_DIR)/nominal.spef $(SIGNOFF_OUT)/munia_core_eco2/parasitics/typ_1p20V_25C.spef
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  XTALK_SESSION=core,func,$$corner,bound XTALK_LOG_DIR=$(DERIVED_DIR) \
	    XTALK_CORE_NETLIST=$(SIGNOFF_OUT)/munia_core_eco2/layout/final.v XTALK_CORE_SPEF_DIR=$(DERIVED_DIR) \
	    XTALK_EXT_CORE_SPEF_DIR=$(DERIVED_DIR) XTALK_EXT_CHIP_SPEF_DIR=$(DERIVED_DIR) \
	    sta -no_init -exit scripts/crosstalk_bound.tcl > $(DERIVED_DIR)/$$corner.log 2>&1 || exit 1; \
	  grep '^xtalk result' $(DERIVED_DIR)/$$corner.log || { echo "crosstalk-derived-rules: no result for $$corner"; exit 1; }; \
	done

# SYNTHESIS
CORE_DESIGN   := designs/munia_core.json
CORE_SDC      := constraints/munia_core.sdc
SYNTH_DIR     := $(BUILD)/core/synth
SYNTH_NETLIST := $(SYNTH_DIR)/munia_core.v
SYNTH_LIST    := $(SYNTH_DIR)/files.f
CORE_FILES     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CORE_DESIGN) 2>/dev/null)

.PHONY: synth synth-lanes equiv sdc-check
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/units/units.txt

$(SYNTH_LIST): $(CORE_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(SYNTH_NETLIST): $(SYNTH_LIST) $(CORE_FILES) $(CORE_SDC) $(SYNTH_SCRIPT)
	$(SYNTH_RUN) top=munia_core files=$(SYNTH_LIST) sdc=$(CORE_SDC) out=$(@D) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[012]|PROOF-001' $(@D)/synth.log

# A second run keeps the units apart to count their cells; its netlist is not used.
$(SYNTH_DIR)/units/units.txt: $(SYNTH_LIST) $(CORE_FILES) $(CORE_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(SYNTH_RUN) top=munia_core files=$(SYNTH_LIST) sdc=$(CORE_SDC) out=$(@D) units=1 > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@cat $@

# LANE COUNT
# Each lane count is built in a folder of its own; the layout keeps the default of the RTL.
SYNTH_LANES := 3 4 5 6
LANES_DIR   := $(BUILD)/core/synth_lanes

synth-lanes: $(foreach lanes,$(SYNTH_LANES),$(LANES_DIR)/$(lanes)/munia_core.v)
	@for lanes in $(SYNTH_LANES); do printf '%s lanes: ' $$lanes; grep -m1 '^total' $(LANES_DIR)/$$lanes/units.txt; done

$(LANES_DIR)/%/munia_core.v: $(SYNTH_LIST) $(CORE_FILES) $(CORE_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(SYNTH_RUN) top=munia_core files=$(SYNTH_LIST) sdc=$(CORE_SDC) out=$(@D) lanes=$* > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }

# EQUIVALENCE
# EQUIV_NETLIST may name the placed netlist; the hints of the synthesis run serve it too.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= $(BUILD)/core/equiv

equiv: $(SYNTH_NETLIST)
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(SYNTH_LIST) $(EQUIV_DIR) $(SYNTH_DIR)/stages

# CONSTRAINTS
# Every mode of the core's SDC, held to the specification's limits on the synthesized netlist.
SDC_CHECK_JOBS ?= 4

sdc-check: $(SYNTH_NETLIST)
	signoff run -j $(SDC_CHECK_JOBS) signoff/munia_core.toml --early $(SYNTH_NETLIST)

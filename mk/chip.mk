# CHIP SYNTHESIS
# The pads as the RTL places them around the core partition, which stays a black box with the ports of its RTL.
CHIP_DIR           := $(abspath $(BUILD)/chip)
CHIP_SDC           := constraints/munia_chip.sdc
CHIP_SYNTH_DIR     := $(BUILD)/chip/synth
CHIP_SYNTH_NETLIST := $(CHIP_SYNTH_DIR)/munia_chip.v
CHIP_RTL_FILES      = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json 2>/dev/null)

.PHONY: chip-synth chip-early

chip-synth: $(CHIP_SYNTH_NETLIST)

$(CHIP_SYNTH_DIR)/files.f: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(CHIP_SYNTH_NETLIST): $(CHIP_SYNTH_DIR)/files.f $(CHIP_RTL_FILES) $(CHIP_SDC) $(CHIP_SYNTH_SCRIPT)
	$(CHIP_SYNTH_RUN) files=$< sdc=$(CHIP_SDC) out=$(@D) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# Constraints of every mode on the synthesized chip, as CI runs them.
chip-early: $(CHIP_SYNTH_NETLIST)
	signoff run signoff/munia_chip.toml --early $< --out $(BUILD)/signoff/ci_chip_early

# CHIP RING
# PNR comes from the tools include. The ring-only layout is the chip netlist without u_core.
KIT           := $(PDK_ROOT)/ihp-sg13g2
KIT_KLAYOUT   := $(KIT)/libs.tech/klayout
CHIP_THREADS  ?= 3
EDGE_PAD_GAP  ?= 5
CORE_WIDTH    ?= 2269.4                 # core partition of run pnr-06, for the ring alone
RING_DIR      := $(CHIP_DIR)/ring_gap$(EDGE_PAD_GAP)
RING_DRC_OPTIONS ?= --no_density

.PHONY: chip-ring chip-ring-gds chip-ring-drc chip-floorplan

chip-ring: $(RING_DIR)/munia_chip.def
chip-ring-gds: $(RING_DIR)/munia_chip.gds

$(CHIP_DIR)/bondpad_70x70.gds $(CHIP_DIR)/bondpad_70x70.lef &: flow/chip/bondpad.py
	mkdir -p $(CHIP_DIR)
	KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $< \
	    -rd gds=$(CHIP_DIR)/bondpad_70x70.gds -rd lef=$(CHIP_DIR)/bondpad_70x70.lef

$(CHIP_DIR)/ring.v: rtl/munia_chip.sv
	mkdir -p $(CHIP_DIR)
	yosys -q -l $(CHIP_DIR)/ring_netlist.log -p "read_verilog -lib -specify $(KIT)/libs.ref/sg13g2_io/verilog/sg13g2_io.v; \
	    read_verilog -sv $<; delete munia_chip/u_core; hierarchy -check -top munia_chip; write_verilog -noattr $@"

$(RING_DIR)/munia_chip.def: flow/chip/ring_only.tcl flow/chip/ring.tcl doc/pad_order.rst $(CHIP_DIR)/ring.v $(CHIP_DIR)/bondpad_70x70.lef
	test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
	mkdir -p $(RING_DIR)
	CHIP_NETLIST=$(CHIP_DIR)/ring.v BONDPAD_LEF=$(CHIP_DIR)/bondpad_70x70.lef PAD_ORDER=doc/pad_order.rst \
	EDGE_PAD_GAP=$(EDGE_PAD_GAP) CORE_WIDTH=$(CORE_WIDTH) CHIP_DEF=$@ \
	    $(PNR) -threads $(CHIP_THREADS) -exit flow/chip/ring_only.tcl > $(RING_DIR)/ring.log 2>&1 || { tail -20 $(RING_DIR)/ring.log; exit 1; }
	grep "^die" $(RING_DIR)/ring.log

# The kit's seal-ring script takes the die's height as its width and its width as its height.
$(RING_DIR)/munia_chip.gds: $(RING_DIR)/munia_chip.def flow/chip/def2gds.py $(CHIP_DIR)/bondpad_70x70.gds
	klayout -zz -r flow/chip/def2gds.py -rd design=$< -rd map=$(KIT_KLAYOUT)/tech/sg13g2.map \
	    -rd lefs="$(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_io/lef/sg13g2_io.lef $(CHIP_DIR)/bondpad_70x70.lef" \
	    -rd cells="$(KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(CHIP_DIR)/bondpad_70x70.gds" \
	    -rd out=$(RING_DIR)/ring_unsealed.gds
	read width height < <(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $<) && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$height -rd height=$$width -rd input=$(RING_DIR)/ring_unsealed.gds -rd output=$@

chip-ring-drc: $(RING_DIR)/munia_chip.gds
	rm -rf $(RING_DIR)/drc
	$(PYTHON_EXE) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(abspath $<) --topcell=munia_chip --mp=$(CHIP_THREADS) \
	    --run_dir=$(abspath $(RING_DIR)/drc) $(RING_DRC_OPTIONS) > $(RING_DIR)/drc.log 2>&1; test $$? -le 1
	! grep -n "generated an exception" $(RING_DIR)/drc.log
	python3 flow/chip/drc_summary.py $(RING_DIR)/drc > $(RING_DIR)/drc_summary.txt; status=$$?; \
	    cat $(RING_DIR)/drc_summary.txt; exit $$status

# CHIP FLOORPLAN
# The full chip takes the core partition's abstract (CORE_LEF) and the chip netlist with u_core (CHIP_NETLIST).
CHIP_FLOORPLAN_DIR := $(CHIP_DIR)/floorplan

chip-floorplan: flow/chip/chip.tcl flow/chip/ring.tcl flow/chip/power.tcl doc/pad_order.rst $(CHIP_DIR)/bondpad_70x70.lef
	test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
	test -f "$(CORE_LEF)" || { echo "CORE_LEF must name the core partition's abstract"; exit 1; }
	test -f "$(CHIP_NETLIST)" || { echo "CHIP_NETLIST must name the chip netlist"; exit 1; }
	mkdir -p $(CHIP_FLOORPLAN_DIR)
	CHIP_NETLIST=$(abspath $(CHIP_NETLIST)) CORE_LEF=$(abspath $(CORE_LEF)) BONDPAD_LEF=$(CHIP_DIR)/bondpad_70x70.lef \
	PAD_ORDER=doc/pad_order.rst EDGE_PAD_GAP=$(EDGE_PAD_GAP) CHIP_DEF=$(CHIP_FLOORPLAN_DIR)/munia_chip.def \
	    $(PNR) -threads $(CHIP_THREADS) -exit flow/chip/chip.tcl > $(CHIP_FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(CHIP_FLOORPLAN_DIR)/floorplan.log; exit 1; }
	grep "^die\|^power ring" $(CHIP_FLOORPLAN_DIR)/floorplan.log

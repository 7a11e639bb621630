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
PLATFORM      := $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_THREADS  ?= 4
EDGE_PAD_GAP  ?= 5
CORE_WIDTH    ?= 2269.4                 # core partition of run pnr-06, for the ring alone
RING_DIR      := $(CHIP_DIR)/ring_gap$(EDGE_PAD_GAP)
RING_DRC_OPTIONS ?= --no_density

.PHONY: chip-ring chip-ring-gds chip-ring-drc chip-floorplan

chip-ring: $(RING_DIR)/munia_chip.def
chip-ring-gds: $(RING_DIR)/munia_chip.gds

$(CHIP_DIR)/ring.v: rtl/munia_chip.sv
	mkdir -p $(CHIP_DIR)
	yosys -q -l $(CHIP_DIR)/ring_netlist.log -p "read_verilog -lib -specify $(KIT)/libs.ref/sg13g2_io/verilog/sg13g2_io.v; \
	    read_verilog -sv $<; delete munia_chip/u_core; hierarchy -check -top munia_chip; write_verilog -noattr $@"

$(RING_DIR)/munia_chip.def: flow/chip/ring_only.tcl flow/chip/ring.tcl flow/chip/settings.tcl doc/pad_order.rst $(CHIP_DIR)/ring.v
	test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
	mkdir -p $(RING_DIR)
	CHIP_NETLIST=$(CHIP_DIR)/ring.v PAD_ORDER=doc/pad_order.rst \
	EDGE_PAD_GAP=$(EDGE_PAD_GAP) CORE_WIDTH=$(CORE_WIDTH) CHIP_DEF=$@ \
	    $(PNR) -threads $(CHIP_THREADS) -exit flow/chip/ring_only.tcl > $(RING_DIR)/ring.log 2>&1 || { tail -20 $(RING_DIR)/ring.log; exit 1; }
	grep "^die" $(RING_DIR)/ring.log

# The kit's seal-ring script takes the die's height as its width and its width as its height.
$(RING_DIR)/munia_chip.gds: $(RING_DIR)/munia_chip.def flow/chip/def2gds.py
	klayout -zz -r flow/chip/def2gds.py -rd design=$< -rd map=$(KIT_KLAYOUT)/tech/sg13g2.map \
	    -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef" \
	    -rd cells="$(KIT)/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds" \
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

# CHIP LAYOUT
# Each stage reads the database of the one before and writes its own, with a DEF beside it. The core partition
# comes in as its abstract (CORE_LEF) and its routed layout (CORE_GDS).
CHIP_PNR_DIR ?= $(CHIP_DIR)/pnr
CORE_LEF     ?= $(BUILD)/core/views/munia_core.lef
CORE_GDS     ?= $(BUILD)/core/pnr/final.gds
CHIP_COMMON  := flow/chip/settings.tcl
CHIP_PNR_ENV  = CHIP_NETLIST=$(abspath $(CHIP_SYNTH_NETLIST)) CORE_LEF=$(abspath $(CORE_LEF)) \
                PAD_ORDER=doc/pad_order.rst EDGE_PAD_GAP=$(EDGE_PAD_GAP) CHIP_RESULTS=$(CHIP_PNR_DIR)
CHIP_STEP     = @mkdir -p $(CHIP_PNR_DIR)/logs; set -o pipefail; \
                $(CHIP_PNR_ENV) $(PNR) -threads $(CHIP_THREADS) -exit $< > $(CHIP_PNR_DIR)/logs/$(basename $(@F)).log 2>&1 \
                || { tail -n 30 $(CHIP_PNR_DIR)/logs/$(basename $(@F)).log; exit 1; }

.PHONY: chip-floorplan chip-power chip-diodes chip-route chip-final

chip-floorplan: $(CHIP_PNR_DIR)/1_floorplan.odb
chip-power: $(CHIP_PNR_DIR)/2_power.odb
chip-diodes: $(CHIP_PNR_DIR)/3_diodes.odb
chip-route: $(CHIP_PNR_DIR)/4_route.odb
chip-final: $(CHIP_PNR_DIR)/final.odb

# The core's abstract and GDS are prerequisites, so a new core layout redoes the chip from its floorplan.
$(CHIP_PNR_DIR)/1_floorplan.odb: flow/chip/floorplan.tcl flow/chip/ring.tcl $(CHIP_COMMON) doc/pad_order.rst \
    $(CHIP_SYNTH_NETLIST) $(CORE_LEF)
	$(CHIP_STEP)
	@grep "^die\|^core partition" $(CHIP_PNR_DIR)/logs/1_floorplan.log

$(CHIP_PNR_DIR)/2_power.odb: flow/chip/power.tcl $(CHIP_PNR_DIR)/1_floorplan.odb
	$(CHIP_STEP)

$(CHIP_PNR_DIR)/3_diodes.odb: flow/chip/diodes.tcl $(CHIP_PNR_DIR)/2_power.odb
	$(CHIP_STEP)

$(CHIP_PNR_DIR)/4_route.odb: flow/chip/route.tcl $(CHIP_PNR_DIR)/3_diodes.odb
	$(CHIP_STEP)

$(CHIP_PNR_DIR)/final.odb: flow/chip/final.tcl $(CHIP_PNR_DIR)/4_route.odb
	$(CHIP_STEP)

# CHIP GDS
# The router's DEF streamed with the kit's pad and cell layouts and the core partition's own GDS, then the kit's seal
# ring and our fill in the top cell.
CHIP_LEFS  = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
             $(PLATFORM)/lef/bondpad_70x70.lef $(abspath $(CORE_LEF))
CHIP_CELLS = $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds

.PHONY: chip-gds
chip-gds: $(CHIP_PNR_DIR)/final.gds

# $(call chip_unsealed,OUT_DIR,CORE_GDS), $(call chip_sealed,OUT_DIR) and $(call chip_fill,OUT_DIR): the chip's DEF with
# the core's GDS, the seal ring, then the fill, each into OUT_DIR.
define chip_unsealed
klayout -zz -r flow/chip/def2gds.py -rd design=$(CHIP_PNR_DIR)/final.def -rd map=$(KIT_KLAYOUT)/tech/sg13g2.map \
    -rd lefs="$(CHIP_LEFS)" -rd cells="$(CHIP_CELLS)" -rd blocks=$(abspath $(2)) -rd out=$(1)/final_unsealed.gds \
    > $(1)/logs/gds.log 2>&1 || { tail -n 20 $(1)/logs/gds.log; exit 1; }
@tail -n 1 $(1)/logs/gds.log
endef

# The kit's seal-ring script takes the die's height as its width and its width as its height.
define chip_sealed
read width height < <(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(CHIP_PNR_DIR)/final.def) && \
PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
    -rd width=$$height -rd height=$$width -rd input=$(1)/final_unsealed.gds -rd output=$(1)/final_sealed.gds \
    > $(1)/logs/sealring.log 2>&1 || { tail -n 20 $(1)/logs/sealring.log; exit 1; }
endef

define chip_fill
klayout -zz -r flow/chip/fill.py -rd input=$(1)/final_sealed.gds -rd output=$(1)/final.gds \
    > $(1)/logs/fill.log 2>&1 || { tail -n 20 $(1)/logs/fill.log; exit 1; }
@grep "^fill:" $(1)/logs/fill.log
endef

$(CHIP_PNR_DIR)/final_unsealed.gds: flow/chip/def2gds.py $(CHIP_PNR_DIR)/final.odb $(CORE_GDS)
	$(call chip_unsealed,$(CHIP_PNR_DIR),$(CORE_GDS))

$(CHIP_PNR_DIR)/final_sealed.gds: $(CHIP_PNR_DIR)/final_unsealed.gds
	$(call chip_sealed,$(CHIP_PNR_DIR))

$(CHIP_PNR_DIR)/final.gds: flow/chip/fill.py $(CHIP_PNR_DIR)/final_sealed.gds
	$(call chip_fill,$(CHIP_PNR_DIR))

# CHIP SIGN-OFF
# The bond pad's timing views, which the kit does not ship.
CHIP_VIEWS := $(CHIP_DIR)/views

.PHONY: chip-views chip-signoff
chip-views: $(CHIP_VIEWS)/bondpad_70x70_slow.lib

$(CHIP_VIEWS)/bondpad_70x70_slow.lib: flow/chip/bondpad_views.py
	python3 $< $(CHIP_VIEWS)

SIGNOFF_CHIP_FLAGS ?=
chip-signoff: $(CHIP_PNR_DIR)/final.gds $(CHIP_VIEWS)/bondpad_70x70_slow.lib $(CHIP_SYNTH_NETLIST)
	signoff run signoff/munia_chip.toml -j $(CHIP_THREADS) --out $(BUILD)/signoff/munia_chip $(SIGNOFF_CHIP_FLAGS)

# The kit's deck on the final GDS, main and extra rules with density, for a look ahead of the sign-off.
CHIP_DRC_OPTIONS ?= --density_thr=$(CHIP_THREADS)
.PHONY: chip-drc
chip-drc: $(CHIP_PNR_DIR)/final.gds
	rm -rf $(CHIP_PNR_DIR)/drc
	$(PYTHON_EXE) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(abspath $<) --topcell=munia_chip --mp=$(CHIP_THREADS) \
	    --run_dir=$(abspath $(CHIP_PNR_DIR)/drc) $(CHIP_DRC_OPTIONS) > $(CHIP_PNR_DIR)/logs/drc.log 2>&1; test $$? -le 1
	! grep -n "generated an exception" $(CHIP_PNR_DIR)/logs/drc.log
	python3 flow/chip/drc_summary.py $(CHIP_PNR_DIR)/drc > $(CHIP_PNR_DIR)/drc_summary.txt; status=$$?; \
	    cat $(CHIP_PNR_DIR)/drc_summary.txt; exit $$status

# Picture of the chip database for the records.
.PHONY: chip-image
chip-image: $(CHIP_PNR_DIR)/final.odb flow/chip/image.tcl
	IMAGE_DEF=$(CHIP_PNR_DIR)/final.def IMAGE_PNG=$(CHIP_PNR_DIR)/chip.png IMAGE_RESOLUTION=3 CORE_LEF=$(abspath $(CORE_LEF)) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/chip/image.tcl > $(CHIP_PNR_DIR)/logs/image.log 2>&1 \
	    || { tail -n 20 $(CHIP_PNR_DIR)/logs/image.log; exit 1; }

# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS ?= 4
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT) threads=$(SYNTH_THREADS)
CHIP_SYNTH_SCRIPT := tools/synth_chip.tcl
CHIP_SYNTH_RUN     = $(SYNTH) $(CHIP_SYNTH_SCRIPT) threads=$(SYNTH_THREADS)

# PLACE AND ROUTE
PNR       := laypnr
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_ECO_HOOKS := tools/pnr_eco_hooks.tcl
PNR_CLOCK_HOOKS := tools/pnr_clock_hooks.tcl

# SIMULATION
SIM           := poppy
SIM_RUN        = $(SIM) sim
SIM_FLAGS     := -nospecify
SIM_TOP_FLAG  := --top
SIM_SEED_FLAG := --seed
SIM_THREADS   ?= 4
SIM_GATE_FLAGS = $(SIM_FLAGS) --timescale 1ns/1ps --threads $(SIM_THREADS)
SIM_BENCH_FLAGS = $(SIM_FLAGS) --timescale 1ns/1ps -DFUNCTIONAL
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module munia_core

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_SCRIPT  := tools/equiv/equiv.sh
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 3600
EQUIV_RUN      = EQUIV=$(EQUIV) SYNTH=$(SYNTH) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) bash $(EQUIV_SCRIPT)

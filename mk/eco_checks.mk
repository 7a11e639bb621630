# OWN CHECKS ON THE ECO LAYOUTS
# The release's own checks, run again by a recursive make on the ECO core's layout and on the chip around it. They
# take the patched gate-level benches, the patched netlist before scan as the capture test's reference, the ECO core's
# views and both ECO sign-off runs, and write to build/eco/own. A miss stands in the pending list under the release's
# key with eco_ in front. No layout stage is a prerequisite, so a missing input fails its check.
ECO_OWN_DIR      := $(ECO_DIR)/own
ECO_CORE_SIGNOFF ?= $(SIGNOFF_OUT)/munia_core_eco
ECO_CHIP_SIGNOFF ?= $(SIGNOFF_OUT)/munia_chip_eco
ECO_REGISTERS    := u_regs.erased_q[3:0] u_regs.irq_status_q[9:6] u_regs.irq_enable_q[9:6]
ECO_OWN_SETTINGS  = OWN_DIR=$(ECO_OWN_DIR) OWN_KEY_PREFIX=eco_ GATE_BENCH_DIR=$(ECO_SRC)/tb/gate \
                    OWN_NETLIST=$(ECO_PNR_DIR)/final.v OWN_DEF=$(ECO_PNR_DIR)/final.def \
                    CAPTURE_REFERENCE=$(ECO_SYNTH_NETLIST) CORE_LEF=$(ECO_VIEWS_DIR)/munia_core.lef \
                    CORE_SIGNOFF=$(ECO_CORE_SIGNOFF) CHIP_SIGNOFF=$(ECO_CHIP_SIGNOFF) \
                    ANTENNA_CORE_GDS=$(ECO_PNR_DIR)/final.gds ANTENNA_CHIP_GDS=$(ECO_CHIP_DIR)/final.gds \
                    CLOCK_REGISTERS='$(ECO_REGISTERS)'

.PHONY: eco-own-checks eco-clock-figures-bad

# The chip keeps release 1.0's DEF, so the I/O drop and the chip's grid read that DEF, with the ECO core's LEF.
eco-own-checks: $(ECO_SRC)/.patched
	$(MAKE) own-checks $(ECO_OWN_SETTINGS)
	$(MAKE) clock-figures $(ECO_OWN_SETTINGS)
	$(MAKE) timing-reports $(ECO_OWN_SETTINGS)

# One check alone: eco-own-scan runs own-scan on the ECO layouts.
eco-own-%: $(ECO_SRC)/.patched
	$(MAKE) own-$* $(ECO_OWN_SETTINGS)

# The ECO's registers on release 1.0's layouts, which lack them, must stop the sessions.
eco-clock-figures-bad:
	@mkdir -p $(OWN_DIR)/clock_figures/bad_registers
	$(CLOCK_FIGURES_INPUTS) CLOCK_REGISTERS='$(ECO_REGISTERS)' CLOCK_LOG_DIR=$(OWN_DIR)/clock_figures/bad_registers \
	  sta -no_init -no_splash -exit scripts/clock_figures.tcl > $(OWN_DIR)/clock_figures/bad_registers/clock_figures.txt 2>&1 \
	  && { echo "eco-clock-figures-bad: the run on release 1.0 exited 0"; exit 1; } || true
	@tail -n 1 $(OWN_DIR)/clock_figures/bad_registers/clock_figures.txt
	@grep -q 'no register of the design matches u_regs.erased_q\[0\]' $(OWN_DIR)/clock_figures/bad_registers/*.log \
	  && tail -n 1 $(OWN_DIR)/clock_figures/bad_registers/clock_figures.txt | grep -q '^FAIL clock figures: core func' \
	  || { echo "eco-clock-figures-bad: the missing registers passed"; exit 1; }
	@echo "eco-clock-figures-bad: the registers that release 1.0 lacks fail as they must"

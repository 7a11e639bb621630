# LANDING CHECKS
# The README's test command. Each step fails the build on its own.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-descriptions ci-function ci-own ci-layout ci-equiv ci-early

ci: ci-descriptions ci-function ci-own ci-layout ci-equiv ci-early
	@echo "ci: every landing check passed"

ci-descriptions:
	python3 scripts/design_json.py --check

ci-function:
	signoff run signoff/munia_chip.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_chip_function
	signoff run signoff/munia_core.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_core_function

ci-own: model-test engine-bench

ci-layout: place pnr-ci

ci-equiv: place
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/6_place.v EQUIV_DIR=$(BUILD)/core/equiv_place

ci-early: place
	signoff run signoff/munia_core.toml --early $(PNR_DIR)/6_place.def --out $(SIGNOFF_OUT)/ci_core_early

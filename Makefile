# Munia-RX build: RTL to GDS and sign-off, every result from committed files
SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build
THREADS ?= 8

# CONTENT, NOT DATES
# A checkout gives files new dates. Before make compares dates, each committed file whose content is the one that
# make last saw gets that date back, so only a change of content redoes a stage.
ifeq ($(MAKELEVEL),0)
CONTENT_DATES := $(shell mkdir -p $(BUILD) && python3 scripts/content_dates.py $(BUILD)/content_dates.json)
endif

include tools/tools.mk
include mk/sim.mk
include mk/synth.mk
include mk/pnr.mk
include mk/chip.mk
include mk/check.mk
include mk/eco.mk
include mk/eco2.mk
include mk/eco3.mk
include mk/handoff.mk
include mk/eco_checks.mk
include mk/extraction.mk
include mk/rules_views.mk
include mk/impl2.mk
include mk/impl2_signoff.mk

.PHONY: all test signoff clean
all: place

clean:
	rm -rf $(BUILD)/*

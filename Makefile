# Munia-RX build: RTL to GDS and sign-off, every result from committed files
SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build
THREADS ?= 8

include tools/tools.mk
include mk/sim.mk
include mk/synth.mk
include mk/pnr.mk
include mk/chip.mk
include mk/check.mk

.PHONY: all test signoff clean
all: place

clean:
	rm -rf $(BUILD)/*

# Njombe-ECA build. Every result lands under build/, which starts empty.
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/pnr.mk
include tools/eqcheck.mk
include model/model.mk
include flow/layout.mk

SIGNOFF ?= signoff

.PHONY: help platform synth synth-slice synth-top place check-withdrawn checks ci

help:
	@echo "make ci            what CI runs: sign-off bench, placed slice, equivalence, early checks"
	@echo "make synth         synthesis of both levels"
	@echo "make place         both levels through detailed placement"
	@echo "make model         protocol models (outside CI)"

# PLATFORM
$(PLATFORM_DIR)/config.mk: flow/setup_platform.sh flow/withdrawn_shapes.txt
	flow/setup_platform.sh $(PLATFORM_DIR)

platform: $(PLATFORM_DIR)/config.mk

# SYNTHESIS
synth-slice: $(SLICE_NETLIST)
	scripts/cell_counts.tcl $(SLICE_NETLIST) 28 | tee $(SYNTH_DIR)/eca_slice/counts.txt

synth-top: $(TOP_NETLIST)
	scripts/cell_counts.tcl $(TOP_NETLIST) 28 | tee $(SYNTH_DIR)/eca_top/counts.txt

synth: synth-slice synth-top

place: place-slice place-top

# PROJECT CHECKS
check-withdrawn:
	scripts/check_withdrawn.sh build

checks:
	scripts/check_withdrawn.sh tests/cases/withdrawn_sram.v; test $$? -eq 1
	scripts/cell_counts.tcl tests/cases/slvt_heavy.v 28; test $$? -eq 1

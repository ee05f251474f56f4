# TOOL COMMANDS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4
export TOOL_THREADS

# SYNTHESIS
PLATFORM_DIR ?= build/platform/asap7
export PLATFORM_DIR
SYNTH_DIR ?= build/synth
SLICE_NETLIST := $(SYNTH_DIR)/eca_slice/eca_slice.v
TOP_NETLIST := $(SYNTH_DIR)/eca_top/eca_top.v

# The RTL file lists are those of designs/NAME.json.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

SYNTH_INPUTS := tools/synth.tcl flow/platform.tcl

# A grade of the design has design files and constraints of its own.
SLICE_DESIGN ?= eca_slice
TOP_DESIGN ?= eca_top
SLICE_SDC ?= constraints/eca_slice.sdc
TOP_SDC ?= constraints/eca_top.sdc

# A timing view of the placed slice, once there is one, replaces the black
# box's guessed port times at the top.
SLICE_LIB ?=
export SLICE_LIB

$(SLICE_NETLIST): $(SYNTH_INPUTS) $(SLICE_SDC) designs/$(SLICE_DESIGN).json $(call design_files,$(SLICE_DESIGN)) | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(@D)
	SYNTH_SDC=$(SLICE_SDC) $(GATESYN) tools/synth.tcl eca_slice $(@D) $(call design_files,$(SLICE_DESIGN)) >$(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '\[FLOW-04[0-2]\]' $(@D)/synth.log

$(TOP_NETLIST): $(SYNTH_INPUTS) $(TOP_SDC) designs/$(TOP_DESIGN).json $(call design_files,$(TOP_DESIGN)) $(SLICE_LIB) | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(@D)
	SYNTH_SDC=$(TOP_SDC) $(GATESYN) tools/synth.tcl eca_top $(@D) $(call design_files,$(TOP_DESIGN)) >$(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '\[FLOW-04[0-2]\]' $(@D)/synth.log

# RELEASE 1.4: THE 1.1 GHZ GRADE
# The grade is the release flow run again, in a build folder of its own, on
# its own RTL tree, design files and constraints, with the level settings
# of flow/LEVEL/settings_1100.tcl on top of the release settings. The spare
# field follows as in release 1.2. Releases 1.0 to 1.3 are not touched. The
# slice view for the top's synthesis is named here, because the calling make
# exports the release's.
# Release 1.5 runs the same rules for its low-power revision of the grade
# (GRADE=1100lp), which keeps the grade's constraints (GRADE_CLOCK).
GRADE ?= 1100
GRADE_CLOCK ?= $(GRADE)
GRADE_RELEASE ?= release 1.4 (1.1 GHz grade of release 1.3)
GRADE_DIR := build/grade_$(GRADE)
GRADE_SLICE := $(GRADE_DIR)/spares/pnr/eca_slice
GRADE_TOP := $(GRADE_DIR)/spares/pnr/eca_top
GRADE_VARIABLES := SYNTH_DIR=$(GRADE_DIR)/synth PNR_DIR=$(GRADE_DIR)/pnr SPARES_DIR=$(GRADE_DIR)/spares \
  CHECKS_DIR=$(GRADE_DIR)/checks SLICE_DESIGN=eca_slice_$(GRADE) TOP_DESIGN=eca_top_$(GRADE) \
  SLICE_SDC=constraints/eca_slice_$(GRADE_CLOCK).sdc TOP_SDC=constraints/eca_top_$(GRADE_CLOCK).sdc \
  SPARE_TOP_START=$(GRADE_DIR)/pnr/eca_top/15_final SPARE_TOP_NETLIST=$(GRADE_DIR)/synth/eca_top/eca_top.v \
  SLICE_LIB=$(GRADE_DIR)/pnr/eca_slice/views/eca_slice_SS.lib
grade_make = FLOW_GRADE=$(GRADE) $(MAKE) --no-print-directory $(GRADE_VARIABLES)

.PHONY: grade-slice grade-top grade-layouts
grade-slice:
	$(grade_make) platform synth-slice route-slice gds-slice views-slice spares-slice

grade-top: grade-slice
	$(grade_make) synth-top route-top spares-top spare-reports

grade-layouts: grade-top

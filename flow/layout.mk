# LAYOUT PICTURES AND FLOORPLAN CHECK
PNR_DIR ?= build/pnr
OPENROAD ?= openroad
SLICE_PLACED := $(PNR_DIR)/eca_slice/8_place
SLICE_FLOORPLAN := $(PNR_DIR)/eca_slice/1_floorplan
CHECK_FLOORPLAN := scripts/check_floorplan.tcl flow/eca_slice/settings.tcl flow/platform.tcl

# PICTURES
$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/image.tcl
	DESIGN_NAME=$(firstword $(subst /, ,$*)) RESULTS_DIR=$(@D) IMAGE_STAGE=$(notdir $*) \
	  $(if $(filter eca_top/%,$*),BLOCK_LEFS=$(PNR_DIR)/eca_slice/views/eca_slice.lef) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/image.tcl >$(@D)/$(notdir $*).image.log 2>&1 \
	  || { tail -20 $(@D)/$(notdir $*).image.log; exit 1; }

.PHONY: pictures
pictures: $(PNR_DIR)/eca_slice/4_power.png $(PNR_DIR)/eca_slice/8_place.png \
          $(PNR_DIR)/eca_top/4_power.png $(PNR_DIR)/eca_top/8_place.png

# FLOORPLAN CHECK
.PHONY: check-floorplan check-floorplan-refuses
check-floorplan: $(SLICE_PLACED).odb $(SLICE_FLOORPLAN).odb $(CHECK_FLOORPLAN)
	CHECK_DEF=$(SLICE_PLACED).def CHECK_FLOORPLAN_DEF=$(SLICE_FLOORPLAN).def \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl >$(PNR_DIR)/eca_slice/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|PASSED|FAILED)' $(PNR_DIR)/eca_slice/check_floorplan.log; exit $$status

# The check must refuse the placed slice with one west SRAM turned back to
# R0, so that its pins face the slice edge.
$(PNR_DIR)/eca_slice/flipped_macro.def: $(SLICE_PLACED).odb
	sed '0,/\(fakeram_256x64 .*\) FN ;/s//\1 N ;/' $(SLICE_PLACED).def >$@
	! cmp -s $@ $(SLICE_PLACED).def

check-floorplan-refuses: $(PNR_DIR)/eca_slice/flipped_macro.def $(SLICE_FLOORPLAN).odb $(CHECK_FLOORPLAN)
	! CHECK_DEF=$< CHECK_FLOORPLAN_DEF=$(SLICE_FLOORPLAN).def \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl >$(PNR_DIR)/eca_slice/check_refuses.log 2>&1
	grep -E '^FAIL .* is R0, pins to the west, middle to the east' $(PNR_DIR)/eca_slice/check_refuses.log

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

# Routed pictures without the supply mesh, and a close-up of the top's M7
# crossings where the NoC tracks pass the corner of u_slice0.
PICTURE_DIR := $(PNR_DIR)/pictures
picture_env = DESIGN_NAME=$(1) RESULTS_DIR=$(PNR_DIR)/$(1) IMAGE_STAGE=15_final IMAGE_SUPPLY=0 \
  BLOCK_LEFS=$(PNR_DIR)/eca_slice/views/eca_slice.lef QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@

$(PICTURE_DIR)/eca_top_routed.png: $(PNR_DIR)/eca_top/15_final.odb flow/image.tcl
	@mkdir -p $(@D)
	$(call picture_env,eca_top) IMAGE_LAYERS="M1 M2 M3 M4 M5 M6" IMAGE_RESOLUTION=0.45 \
	  $(OPENROAD) -exit flow/image.tcl >$@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(PICTURE_DIR)/eca_slice_routed.png: $(PNR_DIR)/eca_slice/15_final.odb flow/image.tcl
	@mkdir -p $(@D)
	$(call picture_env,eca_slice) IMAGE_LAYERS="M1 M2 M3 M4 M5 M6" IMAGE_RESOLUTION=0.3 \
	  $(OPENROAD) -exit flow/image.tcl >$@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(PICTURE_DIR)/eca_top_crossings.png: $(PNR_DIR)/eca_top/15_final.odb flow/image.tcl
	@mkdir -p $(@D)
	$(call picture_env,eca_top) IMAGE_LAYERS=M7 IMAGE_RESOLUTION=0.015 IMAGE_AREA="184 117 196 126" \
	  $(OPENROAD) -exit flow/image.tcl >$@.log 2>&1 || { tail -20 $@.log; exit 1; }

.PHONY: pictures
pictures: $(PNR_DIR)/eca_slice/4_power.png $(PNR_DIR)/eca_slice/8_place.png \
          $(PNR_DIR)/eca_top/4_power.png $(PNR_DIR)/eca_top/8_place.png \
          $(addprefix $(PICTURE_DIR)/,eca_top_routed.png eca_slice_routed.png eca_top_crossings.png)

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

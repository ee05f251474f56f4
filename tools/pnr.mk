# PLACE AND ROUTE
# Each stage starts from the database of the stage before it. A stage runs
# flow/LEVEL/NAME.tcl where the level has its own script, else flow/NAME.tcl.
PNR_DIR ?= build/pnr
SLICE_SDC ?= constraints/eca_slice.sdc
TOP_SDC ?= constraints/eca_top.sdc
PNR_COMMON := flow/setup.tcl flow/platform.tcl
PNR_STAGES := 1_floorplan 2_macros 3_pins 4_power 5_scan_replace 6_global_place 7_scan_stitch 8_place 9_check_placed

pnr_name = $(subst $(firstword $(subst _, ,$(1)))_,,$(1))
pnr_script = $(firstword $(wildcard flow/$(1)/$(call pnr_name,$(2)).tcl) flow/$(call pnr_name,$(2)).tcl)
pnr_env = DESIGN_NAME=$(1) RESULTS_DIR=$(PNR_DIR)/$(1) NETLIST=$(2) SDC_FILE=$(3)

# $(1) level, $(2) netlist, $(3) SDC, $(4) further inputs, $(5) further environment
define pnr_level
$(PNR_DIR)/$(1)/1_floorplan.odb: $(2) $(3) $(4)

$(foreach stage,$(PNR_STAGES),$(PNR_DIR)/$(1)/$(stage).odb): $(PNR_DIR)/$(1)/%.odb: $(PNR_COMMON) flow/$(1)/settings.tcl | $(PLATFORM_DIR)/config.mk
	@mkdir -p $$(@D)
	$(call pnr_env,$(1),$(2),$(3)) $(5) $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $$(@D)/$$*.log \
	  $$(call pnr_script,$(1),$$*) >/dev/null 2>&1 || { tail -30 $$(@D)/$$*.log; exit 1; }

$(foreach stage,$(PNR_STAGES),
$(PNR_DIR)/$(1)/$(stage).odb: $(call pnr_script,$(1),$(stage)))

$(foreach pair,$(join $(wordlist 2,99,$(PNR_STAGES)),$(addprefix :,$(filter-out $(lastword $(PNR_STAGES)),$(PNR_STAGES)))),
$(PNR_DIR)/$(1)/$(firstword $(subst :, ,$(pair))).odb: $(PNR_DIR)/$(1)/$(lastword $(subst :, ,$(pair))).odb)
endef

# PLACED SLICE VIEWS
# An abstract and a slow timing view of the placed slice, for a first
# synthesis of the top before the slice is routed.
SLICE_PLACED_VIEWS := $(PNR_DIR)/eca_slice/eca_slice.lef $(PNR_DIR)/eca_slice/eca_slice.lib

$(SLICE_PLACED_VIEWS) &: flow/abstract.tcl $(PNR_DIR)/eca_slice/8_place.odb
	$(call pnr_env,eca_slice,$(SLICE_NETLIST),$(SLICE_SDC)) PORT_DRIVERS=0 \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(PNR_DIR)/eca_slice/abstract.log flow/abstract.tcl >/dev/null 2>&1 \
	  || { tail -30 $(PNR_DIR)/eca_slice/abstract.log; exit 1; }

# SLICE VIEWS FOR THE TOP
# The top is laid out on the routed slice's abstract. Placement times the
# slices by their slow view, and from the clock tree on each scene takes the
# view of its own corner.
SLICE_VIEW_DIR := $(PNR_DIR)/eca_slice/views
SLICE_LEF := $(SLICE_VIEW_DIR)/eca_slice.lef
SLICE_SLOW_LIB := $(SLICE_VIEW_DIR)/eca_slice_SS.lib
SLICE_FAST_LIB := $(SLICE_VIEW_DIR)/eca_slice_FF.lib
SLICE_VIEWS := $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB)

$(eval $(call pnr_level,eca_slice,$(SLICE_NETLIST),$(SLICE_SDC),,))
$(eval $(call pnr_level,eca_top,$(TOP_NETLIST),$(TOP_SDC),$(SLICE_VIEWS),BLOCK_LEFS=$(SLICE_LEF) BLOCK_LIBS=$(SLICE_SLOW_LIB)))

.PHONY: place-slice place-top slice-views
place-slice: $(PNR_DIR)/eca_slice/9_check_placed.odb
slice-views: $(SLICE_PLACED_VIEWS)
place-top: $(PNR_DIR)/eca_top/9_check_placed.odb

# PLACED DESIGN CHECK REFUSALS
# The check must refuse copies of the placed slice that hold one fault each,
# every one with its own message.
REFUSE_DIR ?= build/check_refuses
SLICE_PLACED_ODB := $(PNR_DIR)/eca_slice/8_place.odb
REFUSE_CASES := unmatched unconstrained overlap unpowered floating

# $(1) case, $(2) edit script
define refuse_edit
	PLACED_ODB=$(SLICE_PLACED_ODB) EDITED_ODB=$(REFUSE_DIR)/$(1)/8_place.odb \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(REFUSE_DIR)/$(1)/edit.log $(2) >/dev/null 2>&1 \
	  || { tail -10 $(REFUSE_DIR)/$(1)/edit.log; exit 1; }
endef

# $(1) case, $(2) constraints, $(3) message that the check must give
define refuse_check
	! DESIGN_NAME=eca_slice RESULTS_DIR=$(REFUSE_DIR)/$(1) NETLIST=$(SLICE_NETLIST) SDC_FILE=$(2) \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(REFUSE_DIR)/$(1)/check.log flow/check_placed.tcl >/dev/null 2>&1
	grep -q 'placed design refused' $(REFUSE_DIR)/$(1)/check.log
	grep -E '$(3)' $(REFUSE_DIR)/$(1)/check.log
endef

.PHONY: check-placed-refuses
check-placed-refuses: $(SLICE_PLACED_ODB) $(PNR_COMMON) flow/check_placed.tcl \
                      tests/cases/macro_overlap.tcl tests/cases/unpowered_cell.tcl tests/cases/floating_strap.tcl
	rm -rf $(REFUSE_DIR)
	mkdir -p $(addprefix $(REFUSE_DIR)/,$(REFUSE_CASES))
	sed '$$a set_input_delay -clock clk -max 400 [get_ports sec_spare]' $(SLICE_SDC) >$(REFUSE_DIR)/unmatched/eca_slice.sdc
	sed '/^set_output_delay .*scan_out/d' $(SLICE_SDC) >$(REFUSE_DIR)/unconstrained/eca_slice.sdc
	! cmp -s $(SLICE_SDC) $(REFUSE_DIR)/unconstrained/eca_slice.sdc
	cp $(SLICE_PLACED_ODB) $(REFUSE_DIR)/unmatched/8_place.odb
	cp $(SLICE_PLACED_ODB) $(REFUSE_DIR)/unconstrained/8_place.odb
	$(call refuse_edit,overlap,tests/cases/macro_overlap.tcl)
	$(call refuse_edit,unpowered,tests/cases/unpowered_cell.tcl)
	$(call refuse_edit,floating,tests/cases/floating_strap.tcl)
	$(call refuse_check,unmatched,$(REFUSE_DIR)/unmatched/eca_slice.sdc,^FAIL unmatched: get_ports sec_spare matched nothing)
	$(call refuse_check,unconstrained,$(REFUSE_DIR)/unconstrained/eca_slice.sdc,^FAIL unconstrained: scan_out\[0\] )
	$(call refuse_check,overlap,$(SLICE_SDC),^FAIL macro: .* overlaps )
	$(call refuse_check,unpowered,$(SLICE_SDC),^FAIL supply: .*/VDD is not connected)
	$(call refuse_check,floating,$(SLICE_SDC),^FAIL supply: VDD has unconnected parts)

# ROUTING OF THE SLICE
# The slice goes on from its checked placement through the clock tree and
# routing to its final database, each stage from the one before it.
SLICE_DIR := $(PNR_DIR)/eca_slice
SLICE_ROUTE_STAGES := 10_cts 11_global_route 12_detail_route 13_eco 14_fill 15_final
SLICE_FINAL := $(SLICE_DIR)/15_final

$(foreach stage,$(SLICE_ROUTE_STAGES),$(SLICE_DIR)/$(stage).odb): $(SLICE_DIR)/%.odb: \
    $(PNR_COMMON) flow/corners.tcl flow/eca_slice/settings.tcl | $(PLATFORM_DIR)/config.mk
	$(call pnr_env,eca_slice,$(SLICE_NETLIST),$(SLICE_SDC)) \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/$*.log \
	  $(call pnr_script,eca_slice,$*) >/dev/null 2>&1 || { tail -30 $(@D)/$*.log; rm -f $@; exit 1; }

define slice_route_order
$(foreach stage,$(SLICE_ROUTE_STAGES),
$(SLICE_DIR)/$(stage).odb: $(call pnr_script,eca_slice,$(stage)))

$(foreach pair,$(join $(SLICE_ROUTE_STAGES),$(addprefix :,$(lastword $(PNR_STAGES)) $(filter-out $(lastword $(SLICE_ROUTE_STAGES)),$(SLICE_ROUTE_STAGES)))),
$(SLICE_DIR)/$(firstword $(subst :, ,$(pair))).odb: $(SLICE_DIR)/$(lastword $(subst :, ,$(pair))).odb)
endef
$(eval $(slice_route_order))

# GDS
# KLayout streams the final DEF with the cells' layouts. The SRAM has no
# layout in the kit and stays a black box.
PYTHON_EXE ?= python3
SLICE_GDS := $(SLICE_DIR)/eca_slice.gds
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)

$(SLICE_GDS): $(SLICE_DIR)/15_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(SLICE_DIR)/15_final.def --top eca_slice \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty 'fakeram_.*' --out $@ >$(SLICE_DIR)/gds.log 2>&1 || { tail -20 $(SLICE_DIR)/gds.log; exit 1; }

# ROUTED SLICE VIEWS
# One session for each view, so that each timing view holds its own corner.
SLICE_ROUTED_VIEWS := $(addprefix $(SLICE_VIEW_DIR)/eca_slice,.lef _SS.lib _TT.lib _FF.lib)

define slice_view
	@mkdir -p $(@D)
	$(call pnr_env,eca_slice,$(SLICE_NETLIST),$(SLICE_SDC)) PORT_DRIVERS=0 VIEW=$(1) \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/$(1).log flow/views.tcl >/dev/null 2>&1 \
	  || { tail -30 $(@D)/$(1).log; rm -f $@; exit 1; }
endef

$(SLICE_VIEW_DIR)/eca_slice.lef: $(SLICE_DIR)/15_final.odb $(PNR_COMMON) flow/views.tcl
	$(call slice_view,LEF)

$(SLICE_VIEW_DIR)/eca_slice_%.lib: $(SLICE_DIR)/15_final.odb $(PNR_COMMON) flow/views.tcl
	$(call slice_view,$*)

.PHONY: route-slice gds-slice views-slice
route-slice: $(SLICE_DIR)/15_final.odb
gds-slice: $(SLICE_GDS)
views-slice: $(SLICE_ROUTED_VIEWS)

# ROUTING OF THE TOP
# The top goes on from its checked placement like the slice. From the clock
# tree on it times the slices by the view of each corner.
TOP_DIR := $(PNR_DIR)/eca_top
TOP_ROUTE_STAGES := 10_cts 11_global_route 12_detail_route 13_eco 14_fill 15_final
TOP_FINAL := $(TOP_DIR)/15_final

# laypnr's repairs also buffer the nets into and over hardened blocks
# against crosstalk, which no sign-off limit asks for. At the top that took
# 3,800 buffers at global route and four times the run time, so these
# noise cures are turned off.
TOP_LAYOUT_SETTINGS := set_signoff_parts -noise_cures 0

$(foreach stage,$(TOP_ROUTE_STAGES),$(TOP_DIR)/$(stage).odb): $(TOP_DIR)/%.odb: \
    $(PNR_COMMON) flow/corners.tcl flow/eca_top/settings.tcl $(SLICE_VIEWS) | $(PLATFORM_DIR)/config.mk
	$(call pnr_env,eca_top,$(TOP_NETLIST),$(TOP_SDC)) \
	  BLOCK_LEFS=$(SLICE_LEF) BLOCK_SLOW_LIBS=$(SLICE_SLOW_LIB) BLOCK_FAST_LIBS=$(SLICE_FAST_LIB) \
	  LAYOUT_SETTINGS='$(TOP_LAYOUT_SETTINGS)' \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/$*.log \
	  $(call pnr_script,eca_top,$*) >/dev/null 2>&1 || { tail -30 $(@D)/$*.log; rm -f $@; exit 1; }

define top_route_order
$(foreach stage,$(TOP_ROUTE_STAGES),
$(TOP_DIR)/$(stage).odb: $(call pnr_script,eca_top,$(stage)))

$(foreach pair,$(join $(TOP_ROUTE_STAGES),$(addprefix :,$(lastword $(PNR_STAGES)) $(filter-out $(lastword $(TOP_ROUTE_STAGES)),$(TOP_ROUTE_STAGES)))),
$(TOP_DIR)/$(firstword $(subst :, ,$(pair))).odb: $(TOP_DIR)/$(lastword $(subst :, ,$(pair))).odb)
endef
$(eval $(top_route_order))

# GDS OF THE TOP
# The slices take the layout of the slice's own GDS in place of their
# abstract.
TOP_GDS := $(TOP_DIR)/eca_top.gds

$(TOP_GDS): $(TOP_DIR)/15_final.odb $(SLICE_GDS) $(SLICE_LEF) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(TOP_DIR)/15_final.def --top eca_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) $(SLICE_LEF) --gds $(GDS_CELLS) $(SLICE_GDS) \
	  --allow-empty 'fakeram_.*' --out $@ >$(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }

.PHONY: route-top gds-top
route-top: $(TOP_DIR)/15_final.odb
gds-top: $(TOP_GDS)

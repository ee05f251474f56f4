# RELEASE 1.2: SPARE FIELD
# Releases 1.0 and 1.1 stay as they are built above. A spare stage at each
# level starts from the released final database (the slice's release 1.0,
# the top's release 1.1), and fill, final and GDS follow as in the release
# flow. The top reads the views of the slice with its spares.
SPARES_DIR := build/spares
SPARE_SLICE := $(SPARES_DIR)/pnr/eca_slice
SPARE_TOP := $(SPARES_DIR)/pnr/eca_top
SPARE_SLICE_VIEWS := $(addprefix $(SPARE_SLICE)/views/eca_slice,.lef _SS.lib _TT.lib _FF.lib)
SPARE_SLICE_LEF := $(SPARE_SLICE)/views/eca_slice.lef
SPARE_SLICE_GDS := $(SPARE_SLICE)/eca_slice.gds
SPARE_TOP_GDS := $(SPARE_TOP)/eca_top.gds
SPARE_SCRIPTS := flow/spares/place.tcl flow/spares/mix.tsv $(PNR_COMMON) flow/corners.tcl
SPARE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

spare_slice_env = $(call pnr_env,eca_slice,$(SLICE_NETLIST),$(SLICE_SDC)) RESULTS_DIR=$(SPARE_SLICE)
spare_top_env = $(call pnr_env,eca_top,$(SPARE_TOP_NETLIST),$(TOP_SDC)) RESULTS_DIR=$(SPARE_TOP) \
  BLOCK_LEFS=$(SPARE_SLICE_LEF) BLOCK_SLOW_LIBS=$(SPARE_SLICE)/views/eca_slice_SS.lib \
  BLOCK_FAST_LIBS=$(SPARE_SLICE)/views/eca_slice_FF.lib LAYOUT_SETTINGS='$(TOP_LAYOUT_SETTINGS)'

# $(1) folder, $(2) environment, $(3) stage, $(4) script
define spare_stage
	@mkdir -p $(1)
	$(2) $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(1)/$(3).log $(4) >/dev/null 2>&1 \
	  || { tail -30 $(1)/$(3).log; rm -f $(1)/$(3).odb; exit 1; }
endef

# START
# The released final databases, their parasitics and DEF. A grade starts
# from its own top.
SPARE_TOP_START ?= $(ECO1_PNR)/15_final
SPARE_TOP_NETLIST ?= $(ECO1_NETLIST)
$(SPARE_SLICE)/start.odb: $(SLICE_DIR)/15_final.odb
	@mkdir -p $(@D)
	cp $(SLICE_DIR)/15_final.odb $@
	cp $(SLICE_DIR)/15_final.def $(@D)/start.def

$(SPARE_TOP)/start.odb: $(SPARE_TOP_START).odb
	@mkdir -p $(@D)
	cp $(SPARE_TOP_START).odb $@
	cp $(SPARE_TOP_START).def $(@D)/start.def

# SPARE STAGE, FILL AND FINAL OF THE SLICE
$(SPARE_SLICE)/13_eco.odb: $(SPARE_SLICE)/start.odb $(SPARE_SCRIPTS) flow/spares/eca_slice.tcl flow/eca_slice/settings.tcl
	$(call spare_stage,$(@D),$(spare_slice_env),13_eco,flow/spares/place.tcl)

$(SPARE_SLICE)/14_fill.odb: $(SPARE_SLICE)/13_eco.odb $(call pnr_script,eca_slice,14_fill)
	$(call spare_stage,$(@D),$(spare_slice_env),14_fill,$(call pnr_script,eca_slice,14_fill))

$(SPARE_SLICE)/15_final.odb: $(SPARE_SLICE)/14_fill.odb $(call pnr_script,eca_slice,15_final)
	$(call spare_stage,$(@D),$(spare_slice_env),15_final,$(call pnr_script,eca_slice,15_final))

$(SPARE_SLICE_GDS): $(SPARE_SLICE)/15_final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(SPARE_SLICE)/15_final.def --top eca_slice \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --allow-empty 'fakeram_.*' --out $@ >$(SPARE_SLICE)/gds.log 2>&1 || { tail -20 $(SPARE_SLICE)/gds.log; exit 1; }

# One session for each view, as for release 1.0.
define spare_slice_view
	@mkdir -p $(@D)
	$(spare_slice_env) PORT_DRIVERS=0 VIEW=$(1) \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/$(1).log flow/views.tcl >/dev/null 2>&1 \
	  || { tail -30 $(@D)/$(1).log; rm -f $@; exit 1; }
endef

$(SPARE_SLICE)/views/eca_slice.lef: $(SPARE_SLICE)/15_final.odb $(PNR_COMMON) flow/views.tcl
	$(call spare_slice_view,LEF)

$(SPARE_SLICE)/views/eca_slice_%.lib: $(SPARE_SLICE)/15_final.odb $(PNR_COMMON) flow/views.tcl
	$(call spare_slice_view,$*)

# SPARE STAGE, FILL AND FINAL OF THE TOP
$(SPARE_TOP)/13_eco.odb: $(SPARE_TOP)/start.odb $(SPARE_SCRIPTS) flow/spares/eca_top.tcl flow/eca_top/settings.tcl \
                         $(SPARE_SLICE_VIEWS)
	$(call spare_stage,$(@D),$(spare_top_env),13_eco,flow/spares/place.tcl)

$(SPARE_TOP)/14_fill.odb: $(SPARE_TOP)/13_eco.odb $(call pnr_script,eca_top,14_fill)
	$(call spare_stage,$(@D),$(spare_top_env),14_fill,$(call pnr_script,eca_top,14_fill))

$(SPARE_TOP)/15_final.odb: $(SPARE_TOP)/14_fill.odb $(call pnr_script,eca_top,15_final)
	$(call spare_stage,$(@D),$(spare_top_env),15_final,$(call pnr_script,eca_top,15_final))

$(SPARE_TOP_GDS): $(SPARE_TOP)/15_final.odb $(SPARE_SLICE_GDS) $(SPARE_SLICE_LEF) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(SPARE_TOP)/15_final.def --top eca_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) $(SPARE_SLICE_LEF) --gds $(GDS_CELLS) $(SPARE_SLICE_GDS) \
	  --allow-empty 'fakeram_.*' --out $@ >$(SPARE_TOP)/gds.log 2>&1 || { tail -20 $(SPARE_TOP)/gds.log; exit 1; }

# STAGE REPORTS
# Worst slacks before and after the spare stage on OpenRCX parasitics, as
# sign-off extracts them, and every net whose wires differ from the start.
# $(1) folder, $(2) environment, $(3) stage, $(4) DEF, $(5) further LEFs
define spare_slacks
	$(2) DEF=$(4) SPEF=$(1)/$(3)_rcx.spef $(if $(5),BLOCK_LEFS=$(5)) \
	  $(OPENROAD) -threads $(TOOL_THREADS) -exit flow/rcx.tcl >$(1)/$(3)_rcx.log 2>&1 || { tail -20 $(1)/$(3)_rcx.log; exit 1; }
	$(2) SLACK_STAGE=$(3) SPEF=$(1)/$(3)_rcx.spef SLACK_REPORT=$(1)/$(3)_slacks.txt \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(1)/$(3)_slacks.log flow/spares/slacks.tcl >/dev/null 2>&1 \
	  || { tail -20 $(1)/$(3)_slacks.log; exit 1; }
endef

# $(1) folder
define spare_report
	paste -d' ' $(1)/start_slacks.txt <(cut -d' ' -f2- $(1)/13_eco_slacks.txt) \
	  | sed '1s/.*/scene setup_before_ps hold_before_ps setup_after_ps hold_after_ps/' >$(1)/13_eco_slacks.rpt
	$(PYTHON_EXE) scripts/rerouted_nets.py --start $(1)/start.def --final $(1)/13_eco.def \
	  --changed <(grep '^routed ' $(1)/13_eco_changes.rpt | sed 's/^routed /rerouted /') >$(1)/13_eco_rerouted.rpt
	cat $(1)/13_eco_slacks.rpt
	grep -E '^(rerouted|new with routing|touched in all|connections changed)' $(1)/13_eco_rerouted.rpt
endef

$(SPARE_SLICE)/13_eco_slacks.rpt: $(SPARE_SLICE)/13_eco.odb flow/rcx.tcl flow/spares/slacks.tcl scripts/rerouted_nets.py
	$(call spare_slacks,$(@D),$(spare_slice_env),start,$(@D)/start.def,)
	$(call spare_slacks,$(@D),$(spare_slice_env),13_eco,$(@D)/13_eco.def,)
	$(call spare_report,$(@D))

$(SPARE_TOP)/13_eco_slacks.rpt: $(SPARE_TOP)/13_eco.odb flow/rcx.tcl flow/spares/slacks.tcl scripts/rerouted_nets.py
	$(call spare_slacks,$(@D),$(spare_top_env) BLOCK_SLOW_LIBS=$(SLICE_SLOW_LIB) BLOCK_FAST_LIBS=$(SLICE_FAST_LIB),start,$(@D)/start.def,$(SLICE_LEF))
	$(call spare_slacks,$(@D),$(spare_top_env),13_eco,$(@D)/13_eco.def,$(SPARE_SLICE_LEF))
	$(call spare_report,$(@D))

# SPARE INVENTORY
$(SPARE_SLICE)/eca_slice_spares.csv: $(SPARE_SLICE)/15_final.odb scripts/spare_inventory.py flow/spares/mix.tsv
	$(PYTHON_EXE) scripts/spare_inventory.py --def $(SPARE_SLICE)/15_final.def --level eca_slice \
	  --lef $(SPARE_LEFS) --out $@ >$(SPARE_SLICE)/inventory.log || { cat $(SPARE_SLICE)/inventory.log; exit 1; }

$(SPARE_TOP)/eca_top_spares.csv: $(SPARE_TOP)/15_final.odb $(SPARE_SLICE)/eca_slice_spares.csv scripts/spare_inventory.py
	$(PYTHON_EXE) scripts/spare_inventory.py --def $(SPARE_TOP)/15_final.def --level eca_top \
	  --lef $(SPARE_LEFS) $(SPARE_SLICE_LEF) --block-inventory $(SPARE_SLICE)/eca_slice_spares.csv \
	  --out $@ >$(SPARE_TOP)/inventory.log || { cat $(SPARE_TOP)/inventory.log; exit 1; }

.PHONY: spares-slice spares-top spares spare-reports
spares-slice: $(SPARE_SLICE_GDS) $(SPARE_SLICE_VIEWS) $(SPARE_SLICE)/eca_slice_spares.csv
spares-top: $(SPARE_TOP_GDS) $(SPARE_TOP)/eca_top_spares.csv
spares: spares-slice spares-top
spare-reports: $(SPARE_SLICE)/13_eco_slacks.rpt $(SPARE_TOP)/13_eco_slacks.rpt

# SCAN SHIFT OF RELEASE 1.2
# The chains are followed through both final netlists, the spares included.
SPARE_SIMS := $(SPARES_DIR)/sims

$(SPARE_SIMS)/eca_slice.v: tools/write_netlist.tcl $(SPARE_SLICE)/15_final.odb
	@mkdir -p $(@D)
	DATABASE=$(SPARE_SLICE)/15_final.odb NETLIST=$@ REMOVED_PORTS= \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/eca_slice.log tools/write_netlist.tcl >/dev/null 2>&1 \
	  || { tail -20 $(@D)/eca_slice.log; exit 1; }

$(SPARE_SIMS)/eca_top.v: tools/write_netlist.tcl $(SPARE_TOP)/15_final.odb
	@mkdir -p $(@D)
	DATABASE=$(SPARE_TOP)/15_final.odb NETLIST=$@ REMOVED_PORTS= \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/eca_top.log tools/write_netlist.tcl >/dev/null 2>&1 \
	  || { tail -20 $(@D)/eca_top.log; exit 1; }

.PHONY: scan-shift-spares
scan-shift-spares: $(SIM_CELLS) $(SPARE_SIMS)/eca_slice.v $(SPARE_SIMS)/eca_top.v
	$(call scan_run,eca_slice,$(SPARE_SIMS)/scan_slice,$(SPARE_SIMS)/eca_slice.v,[0-9]* chains.* all match)
	$(call scan_run,eca_top,$(SPARE_SIMS)/scan_top,$(SPARE_SIMS)/eca_slice.v $(SPARE_SIMS)/eca_top.v,[0-9]* chains.* all match)

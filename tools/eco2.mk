# RELEASE 1.3: REGISTER CHANGE AS A METAL-ONLY ECO
# Release 1.2 stays as it is built above. The RTL and bench change is a patch
# on a copy of release 1.1's patched sources, which is synthesized as the
# reference for equivalence. The ECO stage rewires spares of release 1.2's
# final top, and final and GDS follow as in the release flow. The slice is
# release 1.2's.
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(wildcard eco/eco2/*.patch)
ECO2_NETLIST := $(ECO2_DIR)/synth/eca_top/eca_top.v
ECO2_FILES = $(call design_files,eca_top_eco2)

# PATCHED COPY
$(ECO2_SRC)/patched: $(ECO1_PATCHES) $(ECO2_PATCHES) $(call design_files,eca_top) $(wildcard tb/*.sv)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) <$$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED COPY
# Operators are built as in release 1.0's synthesis, from which the released
# top's unchanged logic comes.
$(ECO2_NETLIST): $(SYNTH_INPUTS) constraints/eca_top.sdc designs/eca_top_eco2.json eco/eco1/counters.patch \
                 eco/eco2/registers.patch $(call design_files,eca_top) $(SLICE_LIB) $(TOP_NETLIST) \
                 | $(PLATFORM_DIR)/config.mk $(ECO2_SRC)/patched
	@mkdir -p $(@D)
	SYNTH_LIKE=$(dir $(TOP_NETLIST))choices.txt \
	  $(GATESYN) tools/synth.tcl eca_top $(@D) $(ECO2_FILES) >$(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '\[FLOW-04[0-2]\]|\[FLOW-063\]' $(@D)/synth.log

.PHONY: eco2-src synth-eco2
eco2-src: $(ECO2_SRC)/patched
synth-eco2: $(ECO2_NETLIST)

# START
# Release 1.2's final top database and DEF.
ECO2_PNR := $(ECO2_DIR)/pnr/eca_top
ECO2_GDS := $(ECO2_PNR)/eca_top.gds

$(ECO2_PNR)/start.odb: $(SPARE_TOP)/15_final.odb
	@mkdir -p $(@D)
	cp $(SPARE_TOP)/15_final.odb $@
	cp $(SPARE_TOP)/15_final.def $(@D)/start.def

eco2_env = $(call pnr_env,eca_top,$(ECO2_NETLIST),$(TOP_SDC)) RESULTS_DIR=$(ECO2_PNR) \
  BLOCK_LEFS=$(SPARE_SLICE_LEF) BLOCK_SLOW_LIBS=$(SPARE_SLICE)/views/eca_slice_SS.lib \
  BLOCK_FAST_LIBS=$(SPARE_SLICE)/views/eca_slice_FF.lib LAYOUT_SETTINGS='$(TOP_LAYOUT_SETTINGS)'

# REWIRING
$(ECO2_PNR)/13_rewire.odb: eco/eco2/rewire.tcl eco/eco2/connections.tsv $(ECO2_PNR)/start.odb $(PNR_COMMON) \
                           flow/corners.tcl flow/eca_top/settings.tcl $(SPARE_SLICE_VIEWS)
	$(eco2_env) $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/13_rewire.log eco/eco2/rewire.tcl >/dev/null 2>&1 \
	  || { tail -30 $(@D)/13_rewire.log; rm -f $@; exit 1; }

# ROUTING
# A scratch session routes the rewired nets and the branches alone on the
# plan's layers, and their wires are spliced into the rewired DEF.
ECO2_ROUTE_LAYERS := M2-M3
ECO2_ROUTE_MARGIN_UM := 15

$(ECO2_PNR)/13_routed.def: eco/eco2/route.tcl $(ECO2_PNR)/13_rewire.odb flow/platform.tcl tools/eco2.mk
	REWIRED_DEF=$(ECO2_PNR)/13_rewire.def REWIRE_REPORT=$(ECO2_PNR)/13_rewire.rpt ROUTED_DEF=$@ \
	  ROUTE_LAYERS=$(ECO2_ROUTE_LAYERS) ROUTE_MARGIN_UM=$(ECO2_ROUTE_MARGIN_UM) BLOCK_LEFS=$(SPARE_SLICE_LEF) \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/13_routed.log eco/eco2/route.tcl >/dev/null 2>&1 \
	  || { tail -30 $(@D)/13_routed.log; rm -f $@; exit 1; }

$(ECO2_PNR)/13_eco.def: $(ECO2_PNR)/13_routed.def scripts/splice_nets.py
	grep '^route ' $(ECO2_PNR)/13_rewire.rpt | cut -d' ' -f2 >$(@D)/13_routed_nets.txt
	$(PYTHON_EXE) scripts/splice_nets.py --into $(ECO2_PNR)/13_rewire.def --routed $< \
	  --nets $(@D)/13_routed_nets.txt --branches $<.branches --out $@

# ECO DATABASE, FINAL AND GDS
# Fill stays as released, so the checked ECO database takes the fill
# stage's place.
$(ECO2_PNR)/14_fill.odb: eco/eco2/finish.tcl $(ECO2_PNR)/13_eco.def $(PNR_COMMON) flow/corners.tcl
	$(eco2_env) $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/14_fill.log eco/eco2/finish.tcl >/dev/null 2>&1 \
	  || { tail -30 $(@D)/14_fill.log; rm -f $@; exit 1; }

$(ECO2_PNR)/15_final.odb: $(ECO2_PNR)/14_fill.odb $(call pnr_script,eca_top,15_final)
	$(eco2_env) $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/15_final.log \
	  $(call pnr_script,eca_top,15_final) >/dev/null 2>&1 || { tail -30 $(@D)/15_final.log; rm -f $@; exit 1; }

$(ECO2_GDS): $(ECO2_PNR)/15_final.odb $(SPARE_SLICE_GDS) $(SPARE_SLICE_LEF) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO2_PNR)/15_final.def --top eca_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) $(SPARE_SLICE_LEF) --gds $(GDS_CELLS) $(SPARE_SLICE_GDS) \
	  --allow-empty 'fakeram_.*' --out $@ >$(ECO2_PNR)/gds.log 2>&1 || { tail -20 $(ECO2_PNR)/gds.log; exit 1; }

# STAGE REPORT
# Slacks before and after on OpenRCX parasitics, and every net whose wires
# differ from release 1.2's.
ECO2_SLACK_PINS := u_ahb_slave.error_q$$_DFF_P_/D u_ahb_slave.ahb_hrdata[0]$$_DFF_P_/D u_ahb_slave.ahb_hrdata[1]$$_DFF_P_/D

$(ECO2_PNR)/13_eco_slacks.rpt: $(ECO2_PNR)/15_final.odb flow/rcx.tcl flow/spares/slacks.tcl scripts/rerouted_nets.py
	$(call spare_slacks,$(@D),$(eco2_env) SLACK_PINS='$(ECO2_SLACK_PINS)',start,$(@D)/start.def,$(SPARE_SLICE_LEF))
	$(call spare_slacks,$(@D),$(eco2_env) SLACK_PINS='$(ECO2_SLACK_PINS)',15_final,$(@D)/15_final.def,$(SPARE_SLICE_LEF))
	paste -d' ' $(@D)/start_slacks.txt <(cut -d' ' -f2- $(@D)/15_final_slacks.txt) \
	  | sed '1s/.*/scene setup_before_ps hold_before_ps setup_after_ps hold_after_ps/' >$@
	$(PYTHON_EXE) scripts/rerouted_nets.py --start $(@D)/start.def --final $(@D)/15_final.def \
	  --changed <(cat $(@D)/13_routed_nets.txt; grep -E '^(branch|tie_net) ' $(@D)/13_rewire.rpt | cut -d' ' -f2 | sed 's/^/rerouted /') \
	  >$(@D)/13_eco_rerouted.rpt
	cat $@
	grep -E '^(rerouted|new with routing|touched in all|connections changed)' $(@D)/13_eco_rerouted.rpt

.PHONY: eco2 eco2-report
eco2: $(ECO2_GDS)
eco2-report: $(ECO2_PNR)/13_eco_slacks.rpt

# CHECKS OF THE ECO'D TOP
# The four-state reset check on the patched RTL, and the scan chains
# followed through the ECO'd final netlist with the release 1.2 slice.
$(ECO2_DIR)/sims/eca_top.v: tools/write_netlist.tcl $(ECO2_PNR)/15_final.odb
	@mkdir -p $(@D)
	DATABASE=$(ECO2_PNR)/15_final.odb NETLIST=$@ REMOVED_PORTS= \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/eca_top.log tools/write_netlist.tcl >/dev/null 2>&1 \
	  || { tail -20 $(@D)/eca_top.log; exit 1; }

.PHONY: xcheck-eco2 scan-shift-eco2
xcheck-eco2: $(ECO2_SRC)/patched
	$(call xcheck_run,eca_top,$(ECO2_DIR)/sims/xcheck_top,$(ECO2_FILES),$(XCHECK_RUNS))

scan-shift-eco2: $(SIM_CELLS) $(SPARE_SIMS)/eca_slice.v $(ECO2_DIR)/sims/eca_top.v
	$(call scan_run,eca_top,$(ECO2_DIR)/sims/scan_top,$(SPARE_SIMS)/eca_slice.v $(ECO2_DIR)/sims/eca_top.v,[0-9]* chains.* all match)

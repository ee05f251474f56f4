# ECO 3: STATUS READS IN A CORE RESET
# One RTL and bench patch, made on the two parts that are handed over:
# release 1.6 on release 1.5's top (the low-power revision of the 1.1 GHz
# grade) and release 1.7 on release 1.3's top (1.0 GHz). Releases 1.3 and
# 1.5 stay as they are built above. Each patched copy is synthesized as its
# part's reference for equivalence, and the ECO script edits the part's
# final top database; fill, final and GDS follow as in the release flow.
# The slices are those of releases 1.5 and 1.2.
ECO3_PATCH := eco/eco3/registers.patch
ECO3_BENCH_PATCH := eco/eco3/bench.patch
ECO3_SCRIPT := eco/eco3/status_reads.tcl

# PATCHED COPIES
# Release 1.3's patched copy of the RTL and bench takes both patches. The
# revision's RTL tree takes the RTL patch and uses that bench.
ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_LP_DIR := build/eco3_1100lp
ECO3_LP_SRC := $(ECO3_LP_DIR)/src

$(ECO3_SRC)/patched: $(ECO3_PATCH) $(ECO3_BENCH_PATCH) $(ECO2_SRC)/patched
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCH) $(ECO3_BENCH_PATCH); do patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) <$$patch || exit 1; done
	touch $@

$(ECO3_LP_SRC)/patched: $(ECO3_PATCH) $(call design_files,eca_top_1100lp)
	rm -rf $(ECO3_LP_SRC)
	mkdir -p $(ECO3_LP_SRC)
	cp -r rtl_1100lp $(ECO3_LP_SRC)/rtl
	patch -p1 --no-backup-if-mismatch -d $(ECO3_LP_SRC) <$(ECO3_PATCH)
	touch $@

.PHONY: eco3-src
eco3-src: $(ECO3_SRC)/patched $(ECO3_LP_SRC)/patched

# SYNTHESIS OF THE PATCHED COPIES
# Operators are built as in the synthesis of the part's released top.
ECO3_NETLIST := $(ECO3_DIR)/synth/eca_top/eca_top.v
ECO3_LP_NETLIST := $(ECO3_LP_DIR)/synth/eca_top/eca_top.v
LP_SYNTH := build/grade_1100lp/synth/eca_top
LP_SPARE_SLICE := build/grade_1100lp/spares/pnr/eca_slice
LP_SPARE_TOP := build/grade_1100lp/spares/pnr/eca_top

$(ECO3_NETLIST): $(SYNTH_INPUTS) constraints/eca_top.sdc designs/eca_top_eco3.json $(ECO3_PATCH) $(ECO2_NETLIST) \
                 $(SLICE_LIB) | $(PLATFORM_DIR)/config.mk $(ECO3_SRC)/patched
	@mkdir -p $(@D)
	SYNTH_LIKE=$(dir $(TOP_NETLIST))choices.txt \
	  $(GATESYN) tools/synth.tcl eca_top $(@D) $(call design_files,eca_top_eco3) >$(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '\[FLOW-04[0-2]\]|\[FLOW-063\]' $(@D)/synth.log

$(ECO3_LP_NETLIST): $(SYNTH_INPUTS) constraints/eca_top_1100.sdc designs/eca_top_1100lp_eco3.json $(ECO3_PATCH) \
                    $(LP_SYNTH)/eca_top.v | $(PLATFORM_DIR)/config.mk $(ECO3_LP_SRC)/patched
	@mkdir -p $(@D)
	SYNTH_SDC=constraints/eca_top_1100.sdc SLICE_LIB=build/grade_1100lp/pnr/eca_slice/views/eca_slice_SS.lib \
	  SYNTH_LIKE=$(LP_SYNTH)/choices.txt \
	  $(GATESYN) tools/synth.tcl eca_top $(@D) $(call design_files,eca_top_1100lp_eco3) >$(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '\[FLOW-04[0-2]\]|\[FLOW-063\]' $(@D)/synth.log

.PHONY: synth-eco3
synth-eco3: $(ECO3_NETLIST) $(ECO3_LP_NETLIST)

# ECO, FILL, FINAL AND GDS
# $(1) folder, $(2) start folder, $(3) environment, $(4) slice folder,
# $(5) part's level settings
define eco3_part
$(1)/start.odb: $(2)/15_final.odb
	@mkdir -p $$(@D)
	cp $(2)/15_final.odb $$@
	cp $(2)/15_final.def $$(@D)/start.def
	cp $(2)/15_final.spef $$(@D)/start.spef

$(1)/13_eco.odb: $(ECO3_SCRIPT) eco/new_cells.tcl $(1)/start.odb $(PNR_COMMON) flow/corners.tcl $(5) \
                 $(addprefix $(4)/views/eca_slice,.lef _SS.lib _FF.lib)
	$(3) $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $$(@D)/13_eco.log $(ECO3_SCRIPT) >/dev/null 2>&1 \
	  || { tail -30 $$(@D)/13_eco.log; rm -f $$@; exit 1; }

$(1)/14_fill.odb: $(1)/13_eco.odb $(call pnr_script,eca_top,14_fill)
$(1)/15_final.odb: $(1)/14_fill.odb $(call pnr_script,eca_top,15_final)

$(1)/14_fill.odb $(1)/15_final.odb: $(1)/%.odb: $(PNR_COMMON) flow/corners.tcl $(5)
	$(3) $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $$(@D)/$$*.log \
	  $$(call pnr_script,eca_top,$$*) >/dev/null 2>&1 || { tail -30 $$(@D)/$$*.log; rm -f $$@; exit 1; }

$(1)/eca_top.gds: $(1)/15_final.odb $(4)/eca_slice.gds $(4)/views/eca_slice.lef flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(1)/15_final.def --top eca_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) $(4)/views/eca_slice.lef \
	  --gds $(GDS_CELLS) $(4)/eca_slice.gds \
	  --allow-empty 'fakeram_.*' --out $$@ >$(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
endef

ECO3_PNR := $(ECO3_DIR)/pnr/eca_top
ECO3_LP_PNR := $(ECO3_LP_DIR)/pnr/eca_top

eco3_env = $(call pnr_env,eca_top,$(ECO3_NETLIST),$(TOP_SDC)) RESULTS_DIR=$(ECO3_PNR) \
  BLOCK_LEFS=$(SPARE_SLICE_LEF) BLOCK_SLOW_LIBS=$(SPARE_SLICE)/views/eca_slice_SS.lib \
  BLOCK_FAST_LIBS=$(SPARE_SLICE)/views/eca_slice_FF.lib LAYOUT_SETTINGS='$(TOP_LAYOUT_SETTINGS)'

eco3_lp_env = FLOW_GRADE=1100lp $(call pnr_env,eca_top,$(ECO3_LP_NETLIST),constraints/eca_top_1100.sdc) \
  RESULTS_DIR=$(ECO3_LP_PNR) BLOCK_LEFS=$(LP_SPARE_SLICE)/views/eca_slice.lef \
  BLOCK_SLOW_LIBS=$(LP_SPARE_SLICE)/views/eca_slice_SS.lib BLOCK_FAST_LIBS=$(LP_SPARE_SLICE)/views/eca_slice_FF.lib \
  LAYOUT_SETTINGS='$(TOP_LAYOUT_SETTINGS)'

$(eval $(call eco3_part,$(ECO3_PNR),$(ECO2_PNR),$(eco3_env),$(SPARE_SLICE),flow/eca_top/settings.tcl))
$(eval $(call eco3_part,$(ECO3_LP_PNR),$(LP_SPARE_TOP),$(eco3_lp_env),$(LP_SPARE_SLICE),flow/eca_top/settings.tcl flow/eca_top/settings_1100lp.tcl))

.PHONY: eco3 eco3-lp
eco3: $(ECO3_NETLIST) $(ECO3_PNR)/eca_top.gds
eco3-lp: $(ECO3_LP_NETLIST) $(ECO3_LP_PNR)/eca_top.gds

# FINAL NETLISTS FOR THE PROJECT'S CHECKS
# $(1) netlist, $(2) database
define eco3_netlist
$(1): tools/write_netlist.tcl $(2)
	@mkdir -p $$(@D)
	DATABASE=$(2) NETLIST=$$@ REMOVED_PORTS= \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $$(basename $$@).log tools/write_netlist.tcl >/dev/null 2>&1 \
	  || { tail -20 $$(basename $$@).log; exit 1; }
endef
$(eval $(call eco3_netlist,$(ECO3_DIR)/sims/eca_top.v,$(ECO3_PNR)/15_final.odb))
$(eval $(call eco3_netlist,$(ECO3_LP_DIR)/sims/eca_top.v,$(ECO3_LP_PNR)/15_final.odb))
$(eval $(call eco3_netlist,$(ECO3_LP_DIR)/sims/eca_slice.v,$(LP_SPARE_SLICE)/15_final.odb))

# CHECKS OF THE ECO'D TOPS
# The four-state reset check on each patched RTL, and the scan chains
# followed through each ECO'd final netlist with the part's slice.

.PHONY: xcheck-eco3 xcheck-eco3-lp scan-shift-eco3 scan-shift-eco3-lp
xcheck-eco3: $(ECO3_SRC)/patched
	$(call xcheck_run,eca_top,$(ECO3_DIR)/sims/xcheck_top,$(call design_files,eca_top_eco3),$(XCHECK_RUNS))

xcheck-eco3-lp: $(ECO3_LP_SRC)/patched
	$(call xcheck_run,eca_top,$(ECO3_LP_DIR)/sims/xcheck_top,$(call design_files,eca_top_1100lp_eco3),$(XCHECK_RUNS))

scan-shift-eco3: $(SIM_CELLS) $(SPARE_SIMS)/eca_slice.v $(ECO3_DIR)/sims/eca_top.v
	$(call scan_run,eca_top,$(ECO3_DIR)/sims/scan_top,$(SPARE_SIMS)/eca_slice.v $(ECO3_DIR)/sims/eca_top.v,[0-9]* chains.* all match)

scan-shift-eco3-lp: $(SIM_CELLS) $(ECO3_LP_DIR)/sims/eca_slice.v $(ECO3_LP_DIR)/sims/eca_top.v
	$(call scan_run,eca_top,$(ECO3_LP_DIR)/sims/scan_top,$(ECO3_LP_DIR)/sims/eca_slice.v $(ECO3_LP_DIR)/sims/eca_top.v,[0-9]* chains.* all match)

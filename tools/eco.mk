# ECO 1: SATURATING ERROR COUNTERS
# Release 1.0 stays as it is built above. The RTL and bench change is a patch
# on a copy, which is synthesized as the reference for equivalence. The ECO
# script edits the released top's final database, and fill, final and GDS
# follow as in the release flow.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(wildcard eco/eco1/*.patch)
ECO1_NETLIST := $(ECO1_DIR)/synth/eca_top/eca_top.v
ECO1_PNR := $(ECO1_DIR)/pnr/eca_top
ECO1_GDS := $(ECO1_PNR)/eca_top.gds
ECO1_FILES = $(call design_files,eca_top_eco1)

# PATCHED COPY
$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(call design_files,eca_top) $(wildcard tb/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) <$$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED COPY
# The RTL patch and the released RTL decide it, not the bench's patch.
$(ECO1_NETLIST): $(SYNTH_INPUTS) constraints/eca_top.sdc designs/eca_top_eco1.json eco/eco1/counters.patch \
                 $(call design_files,eca_top) $(SLICE_LIB) | $(PLATFORM_DIR)/config.mk $(ECO1_SRC)/patched
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl eca_top $(@D) $(ECO1_FILES) >$(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '\[FLOW-04[0-2]\]' $(@D)/synth.log

# START
# The released top's final database and its parasitics.
$(ECO1_PNR)/start.odb: $(TOP_DIR)/15_final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/15_final.odb $@
	cp $(TOP_DIR)/15_final.spef $(ECO1_PNR)/start.spef

# ECO, FILL AND FINAL
eco1_env = $(call pnr_env,eca_top,$(ECO1_NETLIST),$(TOP_SDC)) RESULTS_DIR=$(ECO1_PNR) \
  BLOCK_LEFS=$(SLICE_LEF) BLOCK_SLOW_LIBS=$(SLICE_SLOW_LIB) BLOCK_FAST_LIBS=$(SLICE_FAST_LIB) \
  LAYOUT_SETTINGS='$(TOP_LAYOUT_SETTINGS)'

$(ECO1_PNR)/13_eco.odb: eco/eco1/counters.tcl $(ECO1_PNR)/start.odb $(PNR_COMMON) flow/corners.tcl \
                        flow/eca_top/settings.tcl $(SLICE_VIEWS)
	$(eco1_env) $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/13_eco.log eco/eco1/counters.tcl >/dev/null 2>&1 \
	  || { tail -30 $(@D)/13_eco.log; rm -f $@; exit 1; }

$(ECO1_PNR)/14_fill.odb: $(ECO1_PNR)/13_eco.odb $(call pnr_script,eca_top,14_fill)
$(ECO1_PNR)/15_final.odb: $(ECO1_PNR)/14_fill.odb $(call pnr_script,eca_top,15_final)

$(ECO1_PNR)/14_fill.odb $(ECO1_PNR)/15_final.odb: $(ECO1_PNR)/%.odb: $(PNR_COMMON) flow/corners.tcl flow/eca_top/settings.tcl
	$(eco1_env) $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/$*.log \
	  $(call pnr_script,eca_top,$*) >/dev/null 2>&1 || { tail -30 $(@D)/$*.log; rm -f $@; exit 1; }

$(ECO1_GDS): $(ECO1_PNR)/15_final.odb $(SLICE_GDS) $(SLICE_LEF) flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO1_PNR)/15_final.def --top eca_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) $(SLICE_LEF) --gds $(GDS_CELLS) $(SLICE_GDS) \
	  --allow-empty 'fakeram_.*' --out $@ >$(ECO1_PNR)/gds.log 2>&1 || { tail -20 $(ECO1_PNR)/gds.log; exit 1; }

.PHONY: eco1-src synth-eco1 eco1
eco1-src: $(ECO1_SRC)/patched
synth-eco1: $(ECO1_NETLIST)
eco1: $(ECO1_GDS)

# CHECKS OF THE ECO'D TOP
# The project's own checks, as for the released top. The scan chains are
# followed through the ECO'd final netlist.
ECO1_CHECKS := $(ECO1_DIR)/checks

$(ECO1_DIR)/sims/eca_top.v: tools/write_netlist.tcl $(ECO1_PNR)/15_final.odb
	@mkdir -p $(@D)
	DATABASE=$(ECO1_PNR)/15_final.odb NETLIST=$@ REMOVED_PORTS= \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/eca_top.log tools/write_netlist.tcl >/dev/null 2>&1 \
	  || { tail -20 $(@D)/eca_top.log; exit 1; }

.PHONY: xcheck-eco1 scan-shift-eco1 flat-timing-eco1 check-noc-eco1 clock-tree-eco1
xcheck-eco1: $(ECO1_SRC)/patched
	$(call xcheck_run,eca_top,$(ECO1_DIR)/sims/xcheck_top,$(ECO1_FILES),$(XCHECK_RUNS))

scan-shift-eco1: $(SIM_CELLS) $(SIMS_DIR)/netlists/eca_slice.v $(ECO1_DIR)/sims/eca_top.v
	$(call scan_run,eca_top,$(ECO1_DIR)/sims/scan_top,$(SIMS_DIR)/netlists/eca_slice.v $(ECO1_DIR)/sims/eca_top.v,[0-9]* chains.* all match)

flat-timing-eco1:
	TOP_RUN=eca_top_eco1 $(MAKE) --no-print-directory flat-timing TOP_LAYOUT_DIR=$(ECO1_PNR) CHECKS_DIR=$(ECO1_CHECKS)

check-noc-eco1:
	$(MAKE) --no-print-directory check-noc TOP_LAYOUT_DIR=$(ECO1_PNR) CHECKS_DIR=$(ECO1_CHECKS)

clock-tree-eco1:
	mkdir -p $(ECO1_CHECKS)
	CLOCK_LEVEL=eca_top CLOCK_LAYOUT_DIR=$(ECO1_PNR) CLOCK_SKEW_LIMIT_PS=50 SDC_FILE=constraints/eca_top.sdc \
	  SLICE_LEF=$(SLICE_LEF) SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) PORT_DRIVERS=0 \
	  openroad -exit scripts/clock_tree.tcl >$(ECO1_CHECKS)/clock_tree.log 2>&1; \
	  status=$$?; grep '^clock tree' $(ECO1_CHECKS)/clock_tree.log || tail -5 $(ECO1_CHECKS)/clock_tree.log; test $$status -eq 0

# CLOSE-UP
# The added cells in the west column, over the cells and M1.
$(ECO1_DIR)/pictures/eca_top_eco1_added.png: $(ECO1_PNR)/15_final.odb flow/image.tcl
	@mkdir -p $(@D)
	DESIGN_NAME=eca_top RESULTS_DIR=$(ECO1_PNR) IMAGE_STAGE=15_final IMAGE_SUPPLY=0 BLOCK_LEFS=$(SLICE_LEF) \
	  IMAGE_LAYERS="M1" IMAGE_HIGHLIGHT='eco1_*' IMAGE_AREA="0 125 50 205" IMAGE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@ $(OPENROAD) -exit flow/image.tcl >$@.log 2>&1 || { tail -20 $@.log; exit 1; }

.PHONY: eco1-picture
eco1-picture: $(ECO1_DIR)/pictures/eca_top_eco1_added.png

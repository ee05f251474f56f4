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
$(ECO2_NETLIST): $(SYNTH_INPUTS) constraints/eca_top.sdc designs/eca_top_eco2.json eco/eco1/counters.patch \
                 eco/eco2/registers.patch $(call design_files,eca_top) $(SLICE_LIB) | $(PLATFORM_DIR)/config.mk $(ECO2_SRC)/patched
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl eca_top $(@D) $(ECO2_FILES) >$(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E '\[FLOW-04[0-2]\]' $(@D)/synth.log

.PHONY: eco2-src synth-eco2
eco2-src: $(ECO2_SRC)/patched
synth-eco2: $(ECO2_NETLIST)

# CHECKS OF THE ROUTED TOP
# Both read the final databases of the top and the slice as they stand. A
# layout is no prerequisite, since make would rebuild it from synthesis
# whenever a script upstream had changed, and a missing one fails the check.
CHECKS_DIR ?= build/checks
SIGNOFF_OUT ?= build/signoff
STA ?= sta
CHECK_THREADS ?= 4
TOP_LAYOUT_DIR ?= $(or $(PNR_DIR),build/pnr)/eca_top
SLICE_LAYOUT_DIR ?= $(or $(PNR_DIR),build/pnr)/eca_slice

.PHONY: flat-timing flat-timing-refuses check-noc check-noc-refuses

# FLAT TIMING
# Every slice is timed on its own netlist and parasitics inside the top, one
# mode and corner a session. The two modes of a corner run side by side,
# at about 2 GB each.
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_SDC ?= constraints/eca_top.sdc
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SOURCE ?= signoff
FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/flat_timing_summary.tcl flow/platform.tcl

# $(1) output folder, $(2) mode, $(3) corner, $(4) views (signoff or flow),
# $(5) further environment
define flat_session
FLAT_DIR=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SOURCE=$(4) SDC_FILE=$(FLAT_SDC) \
  TOP_LAYOUT_DIR=$(TOP_LAYOUT_DIR) SLICE_LAYOUT_DIR=$(SLICE_LAYOUT_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT) $(5) \
  $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl >$(1)/$(2)_$(3).log 2>&1
endef

flat-timing: $(FLAT_SCRIPTS)
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    $(call flat_session,$(FLAT_DIR),$${mode},$${corner},$(FLAT_SOURCE)) & \
	  done; \
	  wait; \
	done
	grep -h -E '^(Top|Slice):' $(FLAT_DIR)/func_SS.log || true
	set -o pipefail; scripts/flat_timing_summary.tcl \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)/$(corner)/result.tsv)) \
	  | tee $(FLAT_DIR)/summary.txt || { grep -h '^Error' $(FLAT_DIR)/*.log; exit 1; }

# The check must refuse the top when the input buffer of the slice's
# chk_ready is a delay cell. That buffer starts the paths into the output
# clock gates, the closest boundary paths of the functional mode at SS.
FLAT_REFUSE_DIR := $(CHECKS_DIR)/flat_timing_refuses
FLAT_SLOW_CELL := HB4xp67_ASAP7_75t_R

flat-timing-refuses: $(FLAT_SCRIPTS)
	rm -rf $(FLAT_REFUSE_DIR)
	mkdir -p $(FLAT_REFUSE_DIR)
	sed -E 's/^ BUF[^ ]+ ([^ ]+) \(\.A\(chk_ready\),$$/ $(FLAT_SLOW_CELL) \1 (.A(chk_ready),/' \
	  $(SLICE_LAYOUT_DIR)/15_final.v >$(FLAT_REFUSE_DIR)/eca_slice.v
	test $$(diff $(SLICE_LAYOUT_DIR)/15_final.v $(FLAT_REFUSE_DIR)/eca_slice.v | grep -c '^>') -eq 1
	$(call flat_session,$(FLAT_REFUSE_DIR),func,SS,flow,SLICE_NETLIST=$(FLAT_REFUSE_DIR)/eca_slice.v)
	! scripts/flat_timing_summary.tcl $(FLAT_REFUSE_DIR)/func/SS/result.tsv >$(FLAT_REFUSE_DIR)/summary.txt
	grep -E '^Flat timing: FAIL, setup -' $(FLAT_REFUSE_DIR)/summary.txt
	grep -m1 -F '($(FLAT_SLOW_CELL))' $(FLAT_REFUSE_DIR)/func/SS/setup.rpt

# NOC TRACKS
NOC_DIR := $(CHECKS_DIR)/noc_tracks
NOC_SCRIPTS := scripts/check_noc_tracks.tcl flow/eca_top/settings.tcl flow/platform.tcl

check-noc: $(NOC_SCRIPTS)
	mkdir -p $(NOC_DIR)
	scripts/check_noc_tracks.tcl $(TOP_LAYOUT_DIR)/15_final.def >$(NOC_DIR)/check.log 2>&1; \
	  status=$$?; grep '^NoC tracks:' $(NOC_DIR)/check.log || tail -5 $(NOC_DIR)/check.log; exit $$status

# The check must refuse a copy of the routed top with one M7 wire moved onto
# a reserved track, and name its net.
check-noc-refuses: $(NOC_SCRIPTS) tests/cases/noc_wire_moved.tcl
	rm -rf $(NOC_DIR)_refuses
	mkdir -p $(NOC_DIR)_refuses
	tests/cases/noc_wire_moved.tcl $(TOP_LAYOUT_DIR)/15_final.def $(NOC_DIR)_refuses/15_final.def \
	  >$(NOC_DIR)_refuses/edit.log
	! scripts/check_noc_tracks.tcl $(NOC_DIR)_refuses/15_final.def >$(NOC_DIR)_refuses/check.log 2>&1
	grep -E '^NoC tracks: FAIL, [0-9]+ shapes? on reserved tracks' $(NOC_DIR)_refuses/check.log
	grep -F "  signal $$(cut -d: -f1 $(NOC_DIR)_refuses/edit.log) " $(NOC_DIR)_refuses/check.log

# CLOCK TREES
# Insertion delay and skew of the core clock at each level's own registers,
# at the slow corner, held to 5% of the period.
CLOCK_DIR := build/checks/clock_tree
clock_tree = mkdir -p $(CLOCK_DIR) && CLOCK_LEVEL=$(1) CLOCK_LAYOUT_DIR=$(PNR_DIR)/$(1) CLOCK_SKEW_LIMIT_PS=$(2) \
  SDC_FILE=constraints/$(1).sdc SLICE_LEF=$(PNR_DIR)/eca_slice/views/eca_slice.lef \
  SLICE_SLOW_LIB=$(PNR_DIR)/eca_slice/views/eca_slice_SS.lib PORT_DRIVERS=0 \
  openroad -exit scripts/clock_tree.tcl >$(CLOCK_DIR)/$(1)$(3).log 2>&1; \
  status=$$?; grep '^clock tree' $(CLOCK_DIR)/$(1)$(3).log || tail -5 $(CLOCK_DIR)/$(1)$(3).log

.PHONY: clock-trees clock-trees-refuses
clock-trees:
	$(call clock_tree,eca_slice,50,); test $$status -eq 0
	$(call clock_tree,eca_top,50,); test $$status -eq 0

# A limit of 1 ps must be refused.
clock-trees-refuses:
	$(call clock_tree,eca_slice,1,_refuses); test $$status -eq 1

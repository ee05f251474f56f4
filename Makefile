# Njombe-ECA build. Every result lands under build/, which starts empty.
SHELL := /bin/bash
.DEFAULT_GOAL := help

# The top is synthesized against the routed slice's slow timing view.
SLICE_LIB ?= $(or $(PNR_DIR),build/pnr)/eca_slice/views/eca_slice_SS.lib

include tools/tools.mk
include tools/pnr.mk
include tools/equiv.mk
include tools/sims.mk
include model/model.mk
include flow/layout.mk
include flow/checks.mk
include tools/eco.mk
include tools/spares.mk
include tools/eco2.mk
include tools/eco3.mk
include flow/grade.mk

# Release 1.3 hands off the top with the register change in metal and the
# slice of release 1.2.
HANDOFF_SLICE_FINAL := $(SPARE_SLICE)/15_final
HANDOFF_SLICE_GDS := $(SPARE_SLICE_GDS)
HANDOFF_SLICE_VIEW_DIR := $(SPARE_SLICE)/views
HANDOFF_SLICE_RUN := eca_slice_spares
HANDOFF_TOP_FINAL := $(ECO2_PNR)/15_final
HANDOFF_TOP_GDS := $(ECO2_GDS)
HANDOFF_TOP_RUN := eca_top_eco2
HANDOFF_INVENTORIES := $(SPARE_SLICE)/eca_slice_spares.csv $(ECO2_PNR)/eca_top_spares.csv
HANDOFF_RELEASE := release 1.3 (register change in metal on release 1.2)
include tools/handoff.mk

SIGNOFF ?= signoff

.PHONY: help platform synth synth-slice synth-top place check-withdrawn checks ci

help:
	@echo "make ci            what CI runs: sign-off bench, placed slice, equivalence, early checks"
	@echo "make synth         synthesis of both levels"
	@echo "make place         both levels through detailed placement"
	@echo "make model         protocol models (outside CI)"
	@echo "make sim           the bench runs in Verilator alone"
	@echo "make handoff       views for chip integration in build/handoff (make handoff-check reads them back)"

# PLATFORM
$(PLATFORM_DIR)/config.mk: flow/setup_platform.sh flow/withdrawn_shapes.txt
	flow/setup_platform.sh $(PLATFORM_DIR)

platform: $(PLATFORM_DIR)/config.mk

# SYNTHESIS
synth-slice: $(SLICE_NETLIST)
	scripts/cell_counts.tcl $(SLICE_NETLIST) 28 | tee $(SYNTH_DIR)/eca_slice/counts.txt

synth-top: $(TOP_NETLIST)
	scripts/cell_counts.tcl $(TOP_NETLIST) 28 | tee $(SYNTH_DIR)/eca_top/counts.txt

synth: synth-slice synth-top

place: place-slice place-top

# PROJECT CHECKS
check-withdrawn:
	scripts/check_withdrawn.sh build

checks:
	scripts/check_withdrawn.sh tests/cases/withdrawn_sram.v; test $$? -eq 1
	scripts/cell_counts.tcl tests/cases/slvt_heavy.v 28; test $$? -eq 1

# SIGN-OFF RUNS
# Each run of the sign-off command empties its own folder, so every one here
# has a folder of its own.
CI_DIR := build/ci

.PHONY: bench bench-eco1 bench-eco2 bench-1100 bench-1100lp bench-1.6 bench-1.7 early-slice early-top early-eco3-lp \
  ci-grade ci-1100lp

# The benches of the frozen releases, whose RTL and bench no longer change,
# run outside CI.
bench:
	$(SIGNOFF) run signoff/eca_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

bench-eco1: eco1-src
	$(SIGNOFF) run signoff/eca_top_eco1.toml --only lock,design,bench --out $(CI_DIR)/bench_eco1

bench-eco2: eco2-src
	$(SIGNOFF) run signoff/eca_top_eco2.toml --only lock,design,bench --out $(CI_DIR)/bench_eco2

bench-1100: eco2-src
	$(SIGNOFF) run signoff/eca_top_1100.toml --only lock,design,bench --out $(CI_DIR)/bench_1100

bench-1100lp: eco2-src
	$(SIGNOFF) run signoff/eca_top_1100lp.toml --only lock,design,bench --out $(CI_DIR)/bench_1100lp

# The parts that are handed over: the delivered revision with coverage and
# mutants, and the 1.0 GHz part's top.
bench-1.6: eco3-src
	$(SIGNOFF) run signoff/eca_top_1100lp_eco3.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench_1100lp_eco3

bench-1.7: eco3-src
	$(SIGNOFF) run signoff/eca_top_eco3.toml --only lock,design,bench --out $(CI_DIR)/bench_eco3

# A grade runs these under its own design name.
early-slice: $(PNR_DIR)/eca_slice/9_check_placed.odb
	$(SIGNOFF) run signoff/$(SLICE_DESIGN).toml --early $(PNR_DIR)/eca_slice/8_place.def --out $(CI_DIR)/early_$(SLICE_DESIGN)

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/$(TOP_DESIGN).toml --early $(TOP_NETLIST) --out $(CI_DIR)/early_$(TOP_DESIGN)

early-eco3-lp: $(ECO3_LP_NETLIST)
	$(SIGNOFF) run signoff/eca_top_1100lp_eco3.toml --early $(ECO3_LP_NETLIST) --out $(CI_DIR)/early_eca_top_1100lp_eco3

# The grade's slice through placement with the placed-design, floorplan and
# equivalence checks and their refusals, then laid out with its spare field
# for the views that the top's configuration names, and the top's synthesis.
ci-grade:
	$(grade_make) synth-slice place-slice early-slice check-placed-refuses check-floorplan check-floorplan-refuses \
	  equiv-slice equiv-refuses views-slice spares-slice synth-top

# CI follows the delivered revision: release 1.5's slice and release 1.6's
# top, whose reference synthesis reads the revision's.
ci-1100lp:
	$(lp_make) EQUIV_DIR=$(LP_DIR)/equiv EQUIV_SLICE_RTL="$(call design_files,eca_slice_$(LP))" \
	  REFUSE_DIR=$(LP_DIR)/check_refuses ci-grade
	$(MAKE) --no-print-directory early-eco3-lp crc-half-beats crc-half-beats-refuses

# CONTINUOUS INTEGRATION
# The benches and mutants run beside the flow; all must pass. The platform
# copy and the patched sources are made first, because several of the jobs
# read them.
ci:
	mkdir -p $(CI_DIR)
	$(MAKE) platform eco3-src >$(CI_DIR)/shared_inputs.log 2>&1 || { tail -20 $(CI_DIR)/shared_inputs.log; exit 1; }
	$(MAKE) bench-1.6 >$(CI_DIR)/bench_1.6.log 2>&1 & bench_pid=$$!; \
	$(MAKE) bench-1.7 >$(CI_DIR)/bench_1.7.log 2>&1 & part_pid=$$!; \
	$(MAKE) checks ci-1100lp check-withdrawn; flow_status=$$?; \
	wait $$bench_pid; bench_status=$$?; \
	wait $$part_pid; part_status=$$?; \
	tail -40 $(CI_DIR)/bench_1.6.log; \
	tail -20 $(CI_DIR)/bench_1.7.log; \
	echo "flow $$flow_status, bench of release 1.6 $$bench_status, bench of release 1.7 $$part_status"; \
	test $$flow_status -eq 0 -a $$bench_status -eq 0 -a $$part_status -eq 0

# QUICK BENCH
# The bench in Verilator alone, without the sign-off command's other checks.
BENCH_DIR := build/bench
BENCH_RTL = $(call design_files,eca_top)
BENCH_FILES := tb/cell_models.sv tb/eca_ref_pkg.sv tb/eca_tb.sv

$(BENCH_DIR)/Veca_tb: $(BENCH_RTL) $(BENCH_FILES)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module eca_tb -Mdir $(BENCH_DIR) $(BENCH_RTL) $(BENCH_FILES) >$(BENCH_DIR).log 2>&1 \
	  || { tail -20 $(BENCH_DIR).log; exit 1; }

.PHONY: sim
sim: $(BENCH_DIR)/Veca_tb
	python3 -c 'import json; print("\n".join(json.load(open("designs/eca_top.json"))["bench"]["plusargs"]))' | \
	while read -r run; do \
	  result=$$($(BENCH_DIR)/Veca_tb $$run +period_ns=1.0 | grep -v '^- ' | tail -n 1); \
	  echo "$$run: $$result"; test "$$result" = "BENCH PASS" || exit 1; \
	done

# SATURATION TEST OF ECO 1
# No run at the ports reaches the top of a 32-bit count, so the test of the
# saturating counters presets them by name through a module bound into the
# bench. That works on the RTL only, and the sign-off command's mutant runs,
# which simulate a flattened netlist, cannot build it. It therefore runs here,
# on the patched copy, and must fail on release 1.0's wrapping counters.
SATURATION_DIR := build/eco1/saturation
SATURATION_BENCH = $(ECO1_SRC)/tb/cell_models.sv $(ECO1_SRC)/tb/eca_ref_pkg.sv $(ECO1_SRC)/tb/eca_tb.sv \
  eco/eco1/eca_counter_preset.sv
SATURATION_RUNS := +seed=1 +seed=7

# $(1) folder, $(2) RTL files
define saturation_build
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module eca_tb -Mdir $(1) $(2) $(SATURATION_BENCH) >$(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

$(SATURATION_DIR)/patched/Veca_tb: $(ECO1_SRC)/patched eco/eco1/eca_counter_preset.sv
	$(call saturation_build,$(@D),$(ECO1_FILES))

$(SATURATION_DIR)/released/Veca_tb: $(ECO1_SRC)/patched eco/eco1/eca_counter_preset.sv $(call design_files,eca_top)
	$(call saturation_build,$(@D),$(call design_files,eca_top))

.PHONY: saturation-eco1 saturation-eco1-refuses
saturation-eco1: $(SATURATION_DIR)/patched/Veca_tb
	for seed in $(SATURATION_RUNS); do \
	  result=$$($< +test=saturation $$seed +period_ns=1.0 | tee $(SATURATION_DIR)/patched_$${seed#+}.log | grep -v '^- ' | tail -n 1); \
	  echo "saturation $$seed: $$result"; test "$$result" = "BENCH PASS" || exit 1; \
	done

# Release 1.0's RTL with the same bench must fail the test.
saturation-eco1-refuses: $(SATURATION_DIR)/released/Veca_tb
	$< +test=saturation +seed=1 +period_ns=1.0 >$(SATURATION_DIR)/released.log 2>&1
	grep -m1 -E 'CRC_ERRORS of slice [0-9] reads [0-9a-f]{8}, expected ffffffff' $(SATURATION_DIR)/released.log
	grep -v '^- ' $(SATURATION_DIR)/released.log | tail -n 1 | grep -x 'BENCH FAIL'

# NETS TOUCHED BY ECO 1
# Every net whose wires differ between the released top and the ECO'd top,
# against the nets that the ECO script changed. The difference is the nets
# that the router moved besides them, which sign-off's nets_rerouted counts.
$(ECO1_PNR)/13_eco_rerouted.rpt: $(ECO1_PNR)/15_final.odb scripts/rerouted_nets.py
	$(PYTHON_EXE) scripts/rerouted_nets.py --start $(TOP_DIR)/15_final.def --final $(ECO1_PNR)/15_final.def \
	  --changed <(grep '^rerouted ' $(ECO1_PNR)/13_eco_changes.rpt) >$@
	grep -E '^(touched in all|touched and not listed)' $@

.PHONY: eco1-rerouted
eco1-rerouted: $(ECO1_PNR)/13_eco_rerouted.rpt

# CHECKS OF RELEASE 1.2
# The spare reach of both final layouts, as the plan derives it, and its
# refusal of the slice with one cluster taken out. The 72 registers of two
# port buses of the top that stand partly in the channel between the slice
# rows have the far reach.
SPARE_CHECKS := $(SPARES_DIR)/checks
SPARE_REACH_UM := 30
SPARE_FAR_REACH_UM := 60
SPARE_FAR_REGISTERS := u_issue_port3.iss_desc* u_done_port1.arrive_tag*
SPARE_REFUSED_CLUSTER := c03

# $(1) DEF, $(2) level, $(3) further LEFs and options, $(4) report
spare_reach = $(PYTHON_EXE) scripts/check_spare_reach.py --def $(1) --level $(2) --lef $(SPARE_LEFS) $(3) \
  --reach-um $(SPARE_REACH_UM) --report $(4) >/dev/null

.PHONY: spare-reach spare-reach-refuses spare-reach-delay cell-counts
spare-reach: $(SPARE_SLICE)/15_final.odb $(SPARE_TOP)/15_final.odb scripts/check_spare_reach.py
	@mkdir -p $(SPARE_CHECKS)
	status=0; \
	$(call spare_reach,$(SPARE_SLICE)/15_final.def,eca_slice,,$(SPARE_CHECKS)/reach_slice.txt) || status=1; \
	$(call spare_reach,$(SPARE_TOP)/15_final.def,eca_top,$(SPARE_SLICE_LEF) --far-reach-um $(SPARE_FAR_REACH_UM) \
	  --far-registers $(foreach pattern,$(SPARE_FAR_REGISTERS),'$(pattern)'),$(SPARE_CHECKS)/reach_top.txt) || status=1; \
	tail -n 1 $(SPARE_CHECKS)/reach_slice.txt $(SPARE_CHECKS)/reach_top.txt; exit $$status

spare-reach-refuses: $(SPARE_SLICE)/15_final.odb scripts/check_spare_reach.py
	@mkdir -p $(SPARE_CHECKS)
	grep -v -- '^ *- spare_$(SPARE_REFUSED_CLUSTER)_' $(SPARE_SLICE)/15_final.def >$(SPARE_CHECKS)/cluster_removed.def
	test $$(grep -c -- '^ *- spare_$(SPARE_REFUSED_CLUSTER)_' $(SPARE_SLICE)/15_final.def) -gt 0
	! $(call spare_reach,$(SPARE_CHECKS)/cluster_removed.def,eca_slice,,$(SPARE_CHECKS)/reach_refused.txt)
	grep -E '^FAIL spare reach: [0-9]+ of [0-9]+ registers beyond' $(SPARE_CHECKS)/reach_refused.txt

# The delays from which the plan derives the reach.
spare-reach-delay: scripts/spare_reach_delay.tcl flow/platform.tcl | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(SPARE_CHECKS)
	REACH_DIR=$(SPARE_CHECKS)/reach_delay $(STA) -no_init -no_splash -exit scripts/spare_reach_delay.tcl \
	  2>$(SPARE_CHECKS)/reach_delay.log | grep -E '^(level|eca_)' | tee $(SPARE_CHECKS)/reach_delay.txt
	test $$(grep -c '^eca_' $(SPARE_CHECKS)/reach_delay.txt) -eq 16

# SPARE MARGIN
# Share of the register endpoints of each release 1.2 level whose setup
# slack at SS, on sign-off's extraction, covers one connection through a
# spare. The session's worst slack must agree with sign-off's.
SPARE_MARGIN_DIR := $(SPARE_CHECKS)/spare_margin

# $(1) level, $(2) further variables
spare_margin = MARGIN_LEVEL=$(1) MARGIN_LAYOUT_DIR=$(SPARES_DIR)/pnr/$(1) MARGIN_SIGNOFF_DIR=$(SIGNOFF_OUT)/$(1)_spares \
  MARGIN_DIR=$(SPARE_MARGIN_DIR) REACH_TABLE=$(SPARE_CHECKS)/reach_delay.txt SDC_FILE=constraints/$(1).sdc $(2) \
  $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/spare_margin.tcl >$(SPARE_MARGIN_DIR)/$(1).log 2>&1 \
  || { tail -5 $(SPARE_MARGIN_DIR)/$(1).log; exit 1; }

.PHONY: spare-margin
spare-margin: spare-reach-delay scripts/spare_margin.tcl scripts/sta_libraries.tcl scripts/spare_margin_summary.tcl flow/platform.tcl | $(PLATFORM_DIR)/config.mk
	rm -rf $(SPARE_MARGIN_DIR)
	mkdir -p $(SPARE_MARGIN_DIR)
	$(call spare_margin,eca_slice)
	$(call spare_margin,eca_top,SLICE_SLOW_LIB=$(SPARE_SLICE)/views/eca_slice_SS.lib)
	set -o pipefail; scripts/spare_margin_summary.tcl $(SPARE_MARGIN_DIR) eca_slice eca_top | tee $(SPARE_CHECKS)/spare_margin.txt

# Cell count and SLVT share of every released level's final netlist.
RELEASED_NETLISTS = $(SLICE_DIR)/15_final.v $(TOP_DIR)/15_final.v $(ECO1_PNR)/15_final.v \
  $(SPARE_SLICE)/15_final.v $(SPARE_TOP)/15_final.v $(ECO2_PNR)/15_final.v

cell-counts:
	@mkdir -p $(SPARE_CHECKS)
	status=0; \
	for netlist in $(RELEASED_NETLISTS); do \
	  echo "== $$netlist"; scripts/cell_counts.tcl $$netlist 28 || status=1; \
	done >$(SPARE_CHECKS)/cell_counts.txt; \
	grep -E '^(==|standard cells|  SLVT|cell_counts)' $(SPARE_CHECKS)/cell_counts.txt; exit $$status

# The release 1.2 top with the release 1.2 slice.
.PHONY: flat-timing-spares check-noc-spares clock-tree-spares
flat-timing-spares:
	TOP_RUN=eca_top_spares SLICE_RUN=eca_slice_spares $(MAKE) --no-print-directory flat-timing \
	  TOP_LAYOUT_DIR=$(SPARE_TOP) SLICE_LAYOUT_DIR=$(SPARE_SLICE) CHECKS_DIR=$(SPARE_CHECKS)

check-noc-spares:
	$(MAKE) --no-print-directory check-noc TOP_LAYOUT_DIR=$(SPARE_TOP) CHECKS_DIR=$(SPARE_CHECKS)

# $(1) level, $(2) layout folder, $(3) log folder
spare_clock_tree = CLOCK_LEVEL=$(1) CLOCK_LAYOUT_DIR=$(2) CLOCK_SKEW_LIMIT_PS=50 SDC_FILE=constraints/$(1).sdc \
  SLICE_LEF=$(SPARE_SLICE_LEF) SLICE_SLOW_LIB=$(SPARE_SLICE)/views/eca_slice_SS.lib PORT_DRIVERS=0 \
  openroad -exit scripts/clock_tree.tcl >$(3)/clock_tree_$(1).log 2>&1; \
  status=$$?; grep '^clock tree' $(3)/clock_tree_$(1).log || tail -5 $(3)/clock_tree_$(1).log; \
  test $$status -eq 0

clock-tree-spares:
	@mkdir -p $(SPARE_CHECKS)
	$(call spare_clock_tree,eca_slice,$(SPARE_SLICE),$(SPARE_CHECKS))
	$(call spare_clock_tree,eca_top,$(SPARE_TOP),$(SPARE_CHECKS))

# PICTURES OF RELEASE 1.2
# Each whole level with its spare cells marked, over the cells and M1.
SPARE_PICTURES := $(SPARES_DIR)/pictures

# $(1) level, $(2) layout folder, $(3) resolution
define spare_picture
$(SPARE_PICTURES)/$(1)_spares.png: $(2)/15_final.odb flow/image.tcl
	@mkdir -p $$(@D)
	DESIGN_NAME=$(1) RESULTS_DIR=$(2) IMAGE_STAGE=15_final IMAGE_SUPPLY=0 BLOCK_LEFS=$(SPARE_SLICE_LEF) \
	  IMAGE_LAYERS="M1" IMAGE_HIGHLIGHT='spare_*' IMAGE_RESOLUTION=$(3) \
	  QT_QPA_PLATFORM=offscreen IMAGE_FILE=$$@ $(OPENROAD) -exit flow/image.tcl >$$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(eval $(call spare_picture,eca_slice,$(SPARE_SLICE),0.2))
$(eval $(call spare_picture,eca_top,$(SPARE_TOP),0.3))

.PHONY: spare-pictures
spare-pictures: $(SPARE_PICTURES)/eca_slice_spares.png $(SPARE_PICTURES)/eca_top_spares.png

# CHECKS OF RELEASE 1.3
# The ECO'd top with the release 1.2 slice, as for the earlier releases, and
# the masks that the change needs against release 1.2's GDS.
ECO2_CHECKS := $(ECO2_DIR)/checks
ECO2_MASKS := V1,M2,V2,M3

.PHONY: flat-timing-eco2 check-noc-eco2 clock-tree-eco2 eco2-masks eco2-masks-refuses
flat-timing-eco2:
	TOP_RUN=eca_top_eco2 SLICE_RUN=eca_slice_spares $(MAKE) --no-print-directory flat-timing \
	  TOP_LAYOUT_DIR=$(ECO2_PNR) SLICE_LAYOUT_DIR=$(SPARE_SLICE) CHECKS_DIR=$(ECO2_CHECKS)

check-noc-eco2:
	$(MAKE) --no-print-directory check-noc TOP_LAYOUT_DIR=$(ECO2_PNR) CHECKS_DIR=$(ECO2_CHECKS)

clock-tree-eco2:
	@mkdir -p $(ECO2_CHECKS)
	$(call spare_clock_tree,eca_top,$(ECO2_PNR),$(ECO2_CHECKS))

# The GDS writer puts the slice's placement blockages on 31/0, a number that
# the platform's KLayout technology leaves unnamed.
changed_masks = $(PYTHON_EXE) scripts/changed_masks.py --top eca_top \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --layer PLACEMENT_BLK=31/0 \
  --before $(1) --after $(2) --allowed $(3) --report $(4)

# The report is written on every call, so that a failed one never stands as
# up to date.
eco2-masks: $(SPARE_TOP_GDS) $(ECO2_GDS) scripts/changed_masks.py | $(PLATFORM_DIR)/config.mk
	$(call changed_masks,$(SPARE_TOP_GDS),$(ECO2_GDS),$(ECO2_MASKS),$(ECO2_PNR)/masks.rpt)
	grep -E '^(changed masks|unchanged masks):' $(ECO2_PNR)/masks.rpt

# Release 1.2 placed spare and tie cells on release 1.1, so its base layers
# differ and the report must fail on the instances.
eco2-masks-refuses: $(ECO1_GDS) $(SPARE_TOP_GDS) scripts/changed_masks.py | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(ECO2_CHECKS)
	$(call changed_masks,$(ECO1_GDS),$(SPARE_TOP_GDS),$(ECO2_MASKS),$(ECO2_CHECKS)/masks_refused.rpt); test $$? -eq 1
	tail -1 $(ECO2_CHECKS)/masks_refused.rpt | grep '^FAIL masks outside the allowed list changed: .*; instances of cells drawing those masks changed in .*eca_top'

# REGISTER TEST OF RELEASE 1.3
# Release 1.2's RTL, which is release 1.1's patched copy, answers a write to
# a read-only register with OKAY and reads ID as 0x45434131. Release 1.3's
# bench must fail on it.
REGISTERS_DIR := $(ECO2_DIR)/registers
REGISTERS_BENCH = $(ECO2_SRC)/tb/cell_models.sv $(ECO2_SRC)/tb/eca_ref_pkg.sv $(ECO2_SRC)/tb/eca_tb.sv

$(REGISTERS_DIR)/released/Veca_tb: $(ECO2_SRC)/patched $(ECO1_SRC)/patched
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module eca_tb -Mdir $(@D) $(ECO1_FILES) $(REGISTERS_BENCH) >$(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

.PHONY: bench-eco2-refuses
bench-eco2-refuses: $(REGISTERS_DIR)/released/Veca_tb
	$< +test=registers +seed=1 +period_ns=1.0 >$(REGISTERS_DIR)/released.log 2>&1
	grep -m1 -E 'write of [0-9a-f]{8} to .+ answered OKAY \(.*\), expected ERROR' $(REGISTERS_DIR)/released.log
	grep -m1 'ID reads 45434131, expected 45434132' $(REGISTERS_DIR)/released.log
	grep -v '^- ' $(REGISTERS_DIR)/released.log | tail -n 1 | grep -x 'BENCH FAIL'

# SPARE INVENTORY OF RELEASE 1.3
# Spares that the ECO rewired are accepted and marked as used, and the slice
# rows come from release 1.2's slice inventory.
$(ECO2_PNR)/eca_top_spares.csv: $(ECO2_PNR)/15_final.odb $(SPARE_SLICE)/eca_slice_spares.csv scripts/spare_inventory.py
	$(PYTHON_EXE) scripts/spare_inventory.py --def $(ECO2_PNR)/15_final.def --level eca_top --mark-used \
	  --lef $(SPARE_LEFS) $(SPARE_SLICE_LEF) --block-inventory $(SPARE_SLICE)/eca_slice_spares.csv \
	  --out $@ >$(ECO2_PNR)/inventory.log || { cat $(ECO2_PNR)/inventory.log; exit 1; }
	tail -n 1 $(ECO2_PNR)/inventory.log

# A cluster with a used spare no longer counts as whole. The reaches and far
# registers are release 1.2's.
.PHONY: eco2-inventory spare-reach-eco2
eco2-inventory: $(ECO2_PNR)/eca_top_spares.csv

spare-reach-eco2: $(ECO2_PNR)/eca_top_spares.csv scripts/check_spare_reach.py
	@mkdir -p $(ECO2_CHECKS)
	status=0; \
	$(call spare_reach,$(ECO2_PNR)/15_final.def,eca_top,$(SPARE_SLICE_LEF) --far-reach-um $(SPARE_FAR_REACH_UM) \
	  --far-registers $(foreach pattern,$(SPARE_FAR_REGISTERS),'$(pattern)') --inventory $(ECO2_PNR)/eca_top_spares.csv,$(ECO2_CHECKS)/reach_top.txt) \
	  || status=1; \
	grep -E '^(clusters with used spares|registers beyond their reach only|PASS|FAIL)' $(ECO2_CHECKS)/reach_top.txt; exit $$status

# PICTURE OF RELEASE 1.3
# The changed nets on M2 and M3 around cluster spare_c12, with the spares
# that the change uses marked.
ECO2_PICTURE := $(ECO2_DIR)/pictures/eca_top_eco2_changes.png

$(ECO2_PICTURE): $(ECO2_PNR)/15_final.odb flow/image.tcl
	@mkdir -p $(@D)
	awk '$$1 == "route" || $$1 == "branch" || $$1 == "tie_net" {print $$2}' $(ECO2_PNR)/13_rewire.rpt >$(@D)/changed_nets.txt
	DESIGN_NAME=eca_top RESULTS_DIR=$(ECO2_PNR) IMAGE_STAGE=15_final IMAGE_SUPPLY=0 BLOCK_LEFS=$(SPARE_SLICE_LEF) \
	  IMAGE_LAYERS="M2 M3" IMAGE_HIGHLIGHT='spare_c12_*' IMAGE_NETS=$(@D)/changed_nets.txt IMAGE_AREA="17 133 33 153" \
	  IMAGE_RESOLUTION=0.02 QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@ $(OPENROAD) -exit flow/image.tcl >$@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

.PHONY: eco2-picture
eco2-picture: $(ECO2_PICTURE)

# WHOLE SIGN-OFF
# Every level from a clean checkout to GDS, the ECOs on the released top and
# the spare fields, the 1.1 GHz grade and its low-power revision, then the
# sign-off command on each configuration and the project's own checks on
# every release. Each part
# runs even when one before it failed, so one pass shows every miss; the
# target fails if any did. The releases can also be signed off one at a time
# (signoff-1.0 to signoff-1.5), each after the whole build.
SIGNOFF_DIR := build/signoff_all
SIGNOFF_FLAGS ?=                  # --record renews runs/signoff.csv, or --release applies the release bars
CHECKS_1.0 := check-withdrawn check-floorplan xcheck-slice xcheck-top scan-shift-slice scan-shift-top \
  flat-timing flat-timing-refuses check-noc check-noc-refuses clock-trees clock-trees-refuses
CHECKS_1.1 := xcheck-eco1 scan-shift-eco1 flat-timing-eco1 check-noc-eco1 clock-tree-eco1 saturation-eco1 saturation-eco1-refuses
CHECKS_1.2 := spare-reach spare-reach-refuses cell-counts scan-shift-spares flat-timing-spares check-noc-spares clock-tree-spares \
  spare-margin
CHECKS_1.3 := xcheck-eco2 scan-shift-eco2 flat-timing-eco2 check-noc-eco2 clock-tree-eco2 eco2-masks eco2-masks-refuses \
  bench-eco2-refuses spare-reach-eco2
CHECKS_1.4 := release-unchanged grade-classes supply-places-1100 supply-places-1100-refuses flat-timing-1100 \
  scan-shift-1100 xcheck-1100 clock-trees-1100 check-noc-1100 check-floorplan-1100 spare-reach-1100 cell-counts-1100 \
  check-withdrawn ir-sum-1100 ir-sum-1100-refuses
CHECKS_1.5 = release-unchanged $(addprefix lp-,$(LP_GRADE_CHECKS)) check-withdrawn sram-gate-refuses \
  crc-half-beats crc-half-beats-refuses lp-equiv-slice-synth
CHECKS_1.6 := release-unchanged xcheck-eco3-lp scan-shift-eco3-lp flat-timing-eco3-lp check-noc-eco3-lp clock-tree-eco3-lp \
  ir-sum-eco3-lp bench-eco3-refuses-lp check-withdrawn
CHECKS_1.7 := xcheck-eco3 scan-shift-eco3 flat-timing-eco3 check-noc-eco3 clock-tree-eco3 ir-sum-eco3 bench-eco3-refuses
# A top's levels check needs its slice's run on the same GDS, so each
# release signs off the slice that it uses.
CONFIGS_1.0 := eca_slice eca_top
CONFIGS_1.1 := eca_slice eca_top_eco1
CONFIGS_1.2 := eca_slice_spares eca_top_spares
CONFIGS_1.3 := eca_slice_spares eca_top_eco2
CONFIGS_1.4 := eca_slice_1100 eca_top_1100
CONFIGS_1.5 := eca_slice_1100lp eca_top_1100lp
CONFIGS_1.6 := eca_slice_1100lp eca_top_1100lp_eco3
CONFIGS_1.7 := eca_slice_spares eca_top_eco3
RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.7
CONFIGS_ALL := eca_slice eca_top eca_top_eco1 eca_slice_spares eca_top_spares eca_top_eco2 eca_slice_1100 eca_top_1100 \
  eca_slice_1100lp eca_top_1100lp eca_top_1100lp_eco3 eca_top_eco3

.PHONY: signoff layouts $(addprefix signoff-,$(RELEASES))
layouts:
	$(MAKE) platform synth-slice route-slice gds-slice views-slice synth-top route-top gds-top synth-eco1 eco1 eco1-rerouted \
	  spares spare-reports synth-eco2 eco2 eco2-report eco2-inventory

# $(1) configurations, $(2) project checks
define signoff_release
	mkdir -p $(SIGNOFF_DIR)
	set -o pipefail; status=0; \
	for config in $(1); do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) | tee $(SIGNOFF_DIR)/$$config.log || status=1; \
	done; \
	for check in $(2); do \
	  $(MAKE) $$check >$(SIGNOFF_DIR)/$$check.log 2>&1 && echo "PASS  $$check" || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status
endef

$(addprefix signoff-,$(RELEASES)): signoff-%: layouts
	$(call signoff_release,$(CONFIGS_$*),$(CHECKS_$*))

# The grade's layouts start from none of the releases, but its [frozen]
# tables and checks read release 1.2's slice and release 1.3's top.
signoff-1.4 signoff: grade-layouts lp-layouts
signoff-1.5 signoff: grade-layouts lp-layouts
signoff-1.6 signoff-1.7 signoff: grade-layouts lp-layouts eco3-layouts

signoff: layouts
	$(call signoff_release,$(CONFIGS_ALL),$(foreach release,$(RELEASES),$(CHECKS_$(release))))

# CHECKS OF RELEASE 1.4
# The grade must take the place of release 1.3 in the chip. Sign-off's
# [frozen] items hold the outline and signal pins, and this check holds the
# supply pins of both levels and the slice places in the top.
GRADE_CHECKS := $(GRADE_DIR)/checks
RELEASE_SLICE_DEF := $(SPARE_SLICE)/15_final.def
RELEASE_TOP_DEF := $(ECO2_PNR)/15_final.def
GRADE_SLICE_DEF := $(GRADE_SLICE)/15_final.def
GRADE_TOP_DEF := $(GRADE_TOP)/15_final.def
SLICE_INSTANCES := u_slice*

# $(1) release DEF, $(2) grade DEF, $(3) options, $(4) report
supply_places = $(PYTHON_EXE) scripts/check_supply_places.py --release $(1) --grade $(2) $(3) >$(4)

.PHONY: supply-places-1100 supply-places-1100-refuses
supply-places-1100: scripts/check_supply_places.py
	@mkdir -p $(GRADE_CHECKS)
	status=0; \
	$(call supply_places,$(RELEASE_SLICE_DEF),$(GRADE_SLICE_DEF),,$(GRADE_CHECKS)/supply_places_slice.txt) || status=1; \
	$(call supply_places,$(RELEASE_TOP_DEF),$(GRADE_TOP_DEF),--instances '$(SLICE_INSTANCES)',$(GRADE_CHECKS)/supply_places_top.txt) \
	  || status=1; \
	tail -n +1 $(GRADE_CHECKS)/supply_places_slice.txt $(GRADE_CHECKS)/supply_places_top.txt; exit $$status

# A copy of the grade slice with one supply strap moved, and one of the grade
# top with one slice moved, must each fail on that pin or instance alone.
# Each copy is compared with the grade DEF it was made from, so that the edit
# is its only difference whatever the comparison with the release finds. The
# shifts are in DEF units.
REFUSED_DIR := $(GRADE_CHECKS)/supply_places_refuses
REFUSED_PIN := VDD
REFUSED_SHAPE := 2
REFUSED_SHIFT_Y := 2160
REFUSED_SLICE := u_slice1
REFUSED_SHIFT_X := 1080

supply-places-1100-refuses: scripts/check_supply_places.py
	rm -rf $(REFUSED_DIR)
	mkdir -p $(REFUSED_DIR)
	awk -v pin=$(REFUSED_PIN) -v shape=$(REFUSED_SHAPE) -v shift=$(REFUSED_SHIFT_Y) \
	  '/^PINS /{inside = 1} /^END PINS/{inside = 0} inside && $$1 == "-" {current = $$2; count = 0} \
	  inside && current == pin && $$2 == "LAYER" && ++count == shape {$$6 += shift; $$10 += shift} {print}' \
	  $(GRADE_SLICE_DEF) >$(REFUSED_DIR)/strap_moved.def
	diff $(GRADE_SLICE_DEF) $(REFUSED_DIR)/strap_moved.def >$(REFUSED_DIR)/strap_moved.diff; test $$? -eq 1
	cat $(REFUSED_DIR)/strap_moved.diff; test $$(grep -c '^[<>]' $(REFUSED_DIR)/strap_moved.diff) -eq 2
	$(call supply_places,$(GRADE_SLICE_DEF),$(REFUSED_DIR)/strap_moved.def,,$(REFUSED_DIR)/strap_moved.txt); test $$? -eq 1
	grep -E '^  pin $(REFUSED_PIN) M[0-9]+: before \( .+ \) at \( .+, after \( .+ \) at \( .+' $(REFUSED_DIR)/strap_moved.txt
	grep -E '^FAIL supply pins and slice places: 1 difference in' $(REFUSED_DIR)/strap_moved.txt
	awk -v slice=$(REFUSED_SLICE) -v shift=$(REFUSED_SHIFT_X) \
	  '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} \
	  inside && $$1 == "-" && $$2 == slice && $$6 == "(" {$$7 += shift} {print}' \
	  $(GRADE_TOP_DEF) >$(REFUSED_DIR)/slice_moved.def
	diff $(GRADE_TOP_DEF) $(REFUSED_DIR)/slice_moved.def >$(REFUSED_DIR)/slice_moved.diff; test $$? -eq 1
	cat $(REFUSED_DIR)/slice_moved.diff; test $$(grep -c '^[<>]' $(REFUSED_DIR)/slice_moved.diff) -eq 2
	$(call supply_places,$(GRADE_TOP_DEF),$(REFUSED_DIR)/slice_moved.def,--instances '$(SLICE_INSTANCES)',$(REFUSED_DIR)/slice_moved.txt); \
	  test $$? -eq 1
	grep -E '^  instance $(REFUSED_SLICE): before \( [0-9]+ [0-9]+ \) [NSEWF]+, after \( [0-9]+ [0-9]+ \) [NSEWF]+$$' \
	  $(REFUSED_DIR)/slice_moved.txt
	grep -E '^FAIL supply pins and slice places: 1 difference in' $(REFUSED_DIR)/slice_moved.txt

# RELEASES UNCHANGED
# The synthesized netlists and final DEFs of releases 1.0 to 1.5 must come
# out of the build byte for byte as they were released. GDS files carry the
# time they were written and are left out. make release-outputs-list writes
# the list from a build of the release commit.
RELEASE_1.4_DIR := build/grade_1100
RELEASE_1.5_DIR := build/grade_1100lp
RELEASE_OUTPUTS = $(SLICE_NETLIST) $(TOP_NETLIST) $(ECO1_NETLIST) $(ECO2_NETLIST) \
  $(SLICE_DIR)/15_final.def $(TOP_DIR)/15_final.def $(ECO1_PNR)/15_final.def \
  $(SPARE_SLICE)/15_final.def $(SPARE_TOP)/15_final.def $(ECO2_PNR)/15_final.def \
  $(addprefix $(RELEASE_1.4_DIR)/,synth/eca_slice/eca_slice.v synth/eca_top/eca_top.v pnr/eca_slice/15_final.def \
  pnr/eca_top/15_final.def spares/pnr/eca_slice/15_final.def spares/pnr/eca_top/15_final.def) \
  $(addprefix $(RELEASE_1.5_DIR)/,synth/eca_slice/eca_slice.v synth/eca_top/eca_top.v pnr/eca_slice/15_final.def \
  pnr/eca_top/15_final.def spares/pnr/eca_slice/15_final.def spares/pnr/eca_top/15_final.def)
RELEASE_OUTPUTS_LIST := tests/cases/release_outputs.sha256

.PHONY: release-unchanged release-outputs-list
release-unchanged:
	@mkdir -p $(GRADE_CHECKS)
	sha256sum $(RELEASE_OUTPUTS) >$(GRADE_CHECKS)/release_outputs.sha256
	grep -v '^#' $(RELEASE_OUTPUTS_LIST) | diff - $(GRADE_CHECKS)/release_outputs.sha256
	@echo "releases 1.0 to 1.5: $$(grep -c . $(GRADE_CHECKS)/release_outputs.sha256) outputs unchanged"

release-outputs-list:
	{ echo "# generated by make release-outputs-list"; sha256sum $(RELEASE_OUTPUTS); } >$(RELEASE_OUTPUTS_LIST)

# HAND-OFF OF THE GRADE
# The views of both grade levels, built and read back as release 1.3's are,
# in a folder of their own.
GRADE_HANDOFF := HANDOFF_DIR=$(GRADE_DIR)/handoff HANDOFF_WORK_DIR=$(GRADE_DIR)/handoff_work \
  HANDOFF_SDC_SUFFIX=_$(GRADE_CLOCK) HANDOFF_SLICE_FINAL=$(GRADE_SLICE)/15_final HANDOFF_SLICE_GDS=$(GRADE_SLICE)/eca_slice.gds \
  HANDOFF_SLICE_VIEW_DIR=$(GRADE_SLICE)/views HANDOFF_SLICE_RUN=eca_slice_$(GRADE) HANDOFF_TOP_FINAL=$(GRADE_TOP)/15_final \
  HANDOFF_TOP_GDS=$(GRADE_TOP)/eca_top.gds HANDOFF_TOP_RUN=eca_top_$(GRADE) \
  'HANDOFF_INVENTORIES=$(GRADE_SLICE)/eca_slice_spares.csv $(GRADE_TOP)/eca_top_spares.csv' \
  'HANDOFF_RELEASE=$(GRADE_RELEASE)'

.PHONY: handoff-1100
handoff-1100:
	$(grade_make) $(GRADE_HANDOFF) handoff handoff-check

# PICTURES OF THE GRADE
# Each routed level up to M6, supply mesh hidden, as for release 1.0.
GRADE_PICTURES := $(GRADE_DIR)/pictures

# $(1) level, $(2) layout folder, $(3) resolution
define grade_picture
$(GRADE_PICTURES)/$(1)_$(GRADE).png: $(2)/15_final.odb flow/image.tcl
	@mkdir -p $$(@D)
	DESIGN_NAME=$(1) RESULTS_DIR=$(2) IMAGE_STAGE=15_final IMAGE_SUPPLY=0 BLOCK_LEFS=$(GRADE_SLICE)/views/eca_slice.lef \
	  IMAGE_LAYERS="M1 M2 M3 M4 M5 M6" IMAGE_RESOLUTION=$(3) \
	  QT_QPA_PLATFORM=offscreen IMAGE_FILE=$$@ $(OPENROAD) -exit flow/image.tcl >$$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(eval $(call grade_picture,eca_slice,$(GRADE_SLICE),0.3))
$(eval $(call grade_picture,eca_top,$(GRADE_TOP),0.45))

.PHONY: grade-pictures
grade-pictures: $(GRADE_PICTURES)/eca_slice_$(GRADE).png $(GRADE_PICTURES)/eca_top_$(GRADE).png

# TIMING BY ENDPOINT CLASS
# Endpoints of each level at the grade's period on sign-off's parasitics,
# by class, with their worst slack and the count that fails: first of the
# layouts of release 1.3 (release 1.2's slice and release 1.3's top), from
# which the grade's plan starts, then of the grade's own.
CLASS_SLACK_MAX_PS := 100
BASELINE_CLASSES := $(GRADE_CHECKS)/classes_release_1.3
GRADE_CLASSES := $(GRADE_CHECKS)/classes

# $(1) folder, $(2) level, $(3) corner, $(4) netlist, $(5) sign-off run, $(6) further environment
endpoint_classes = CLASS_LEVEL=$(2) CLASS_CORNER=$(3) CLASS_NETLIST=$(4) CLASS_DIR=$(1) \
  CLASS_SPEF=$(SIGNOFF_OUT)/$(5)/parasitics/$(3).spef CLASS_SLACK_MAX_PS=$(CLASS_SLACK_MAX_PS) \
  SDC_FILE=constraints/$(2)_$(GRADE_CLOCK).sdc $(6) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) \
  -exit scripts/endpoint_classes.tcl >$(1)/$(2)_$(3).log 2>&1 || { grep -v NULL $(1)/$(2)_$(3).log | tail -5; exit 1; }

# $(1) folder, $(2) slice netlist, $(3) slice run, $(4) top netlist, $(5) top run, $(6) slice view folder
define class_tables
	rm -rf $(1)
	mkdir -p $(1)
	$(call endpoint_classes,$(1),eca_slice,SS,$(2),$(3),)
	$(call endpoint_classes,$(1),eca_slice,FF,$(2),$(3),)
	$(call endpoint_classes,$(1),eca_top,SS,$(4),$(5),SLICE_LIB=$(6)/eca_slice_SS.lib)
	$(call endpoint_classes,$(1),eca_top,FF,$(4),$(5),SLICE_LIB=$(6)/eca_slice_FF.lib)
	cat $(1)/*_classes.tsv
	grep -h ' endpoints listed ' $(1)/*.log
endef

.PHONY: grade-baseline grade-classes
grade-baseline: scripts/endpoint_classes.tcl scripts/sta_libraries.tcl constraints/eca_slice_$(GRADE_CLOCK).sdc constraints/eca_top_$(GRADE_CLOCK).sdc
	$(call class_tables,$(BASELINE_CLASSES),$(SPARE_SLICE)/15_final.v,eca_slice_spares,$(ECO2_PNR)/15_final.v,eca_top_eco2,$(SPARE_SLICE)/views)

grade-classes: scripts/endpoint_classes.tcl scripts/sta_libraries.tcl constraints/eca_slice_$(GRADE_CLOCK).sdc constraints/eca_top_$(GRADE_CLOCK).sdc
	$(call class_tables,$(GRADE_CLASSES),$(GRADE_SLICE)/15_final.v,eca_slice_$(GRADE),$(GRADE_TOP)/15_final.v,eca_top_$(GRADE),$(GRADE_SLICE)/views)

# PROJECT CHECKS OF THE GRADE
# The release checks on the grade's layouts and sign-off runs, at the
# grade's period. The clock trees are held to 5% of 909 ps.
GRADE_SIMS := $(GRADE_DIR)/sims
GRADE_SKEW_LIMIT_PS := 45
IR_LIMIT_PCT := 3.0

.PHONY: xcheck-1100 scan-shift-1100 check-floorplan-1100 flat-timing-1100 check-noc-1100 clock-trees-1100 \
  spare-reach-1100 cell-counts-1100 ir-sum-1100 ir-sum-1100-refuses
xcheck-1100:
	$(grade_make) SIMS_DIR=$(GRADE_SIMS) xcheck-slice xcheck-top

scan-shift-1100:
	$(grade_make) scan-shift-spares

check-floorplan-1100:
	$(grade_make) check-floorplan

flat-timing-1100:
	TOP_RUN=eca_top_$(GRADE) SLICE_RUN=eca_slice_$(GRADE) $(MAKE) --no-print-directory flat-timing \
	  TOP_LAYOUT_DIR=$(GRADE_TOP) SLICE_LAYOUT_DIR=$(GRADE_SLICE) CHECKS_DIR=$(GRADE_CHECKS) FLAT_SDC=constraints/eca_top_$(GRADE_CLOCK).sdc

check-noc-1100:
	$(MAKE) --no-print-directory check-noc TOP_LAYOUT_DIR=$(GRADE_TOP) CHECKS_DIR=$(GRADE_CHECKS)

# $(1) level, $(2) layout folder
grade_clock_tree = CLOCK_LEVEL=$(1) CLOCK_LAYOUT_DIR=$(2) CLOCK_SKEW_LIMIT_PS=$(GRADE_SKEW_LIMIT_PS) \
  SDC_FILE=constraints/$(1)_$(GRADE_CLOCK).sdc SLICE_LEF=$(GRADE_SLICE)/views/eca_slice.lef \
  SLICE_SLOW_LIB=$(GRADE_SLICE)/views/eca_slice_SS.lib PORT_DRIVERS=0 \
  openroad -exit scripts/clock_tree.tcl >$(GRADE_CHECKS)/clock_tree_$(1).log 2>&1; \
  status=$$?; grep '^clock tree' $(GRADE_CHECKS)/clock_tree_$(1).log || tail -5 $(GRADE_CHECKS)/clock_tree_$(1).log; \
  test $$status -eq 0

clock-trees-1100:
	@mkdir -p $(GRADE_CHECKS)
	$(call grade_clock_tree,eca_slice,$(GRADE_SLICE))
	$(call grade_clock_tree,eca_top,$(GRADE_TOP))

spare-reach-1100: scripts/check_spare_reach.py
	@mkdir -p $(GRADE_CHECKS)
	status=0; \
	$(call spare_reach,$(GRADE_SLICE)/15_final.def,eca_slice,,$(GRADE_CHECKS)/reach_slice.txt) || status=1; \
	$(call spare_reach,$(GRADE_TOP)/15_final.def,eca_top,$(GRADE_SLICE)/views/eca_slice.lef --far-reach-um $(SPARE_FAR_REACH_UM) \
	  --far-registers $(foreach pattern,$(SPARE_FAR_REGISTERS),'$(pattern)'),$(GRADE_CHECKS)/reach_top.txt) || status=1; \
	tail -n 1 $(GRADE_CHECKS)/reach_slice.txt $(GRADE_CHECKS)/reach_top.txt; exit $$status

cell-counts-1100:
	@mkdir -p $(GRADE_CHECKS)
	status=0; \
	for netlist in $(GRADE_SLICE)/15_final.v $(GRADE_TOP)/15_final.v; do \
	  echo "== $$netlist"; scripts/cell_counts.tcl $$netlist 28 || status=1; \
	done >$(GRADE_CHECKS)/cell_counts.txt; \
	grep -E '^(==|standard cells|  SLVT|cell_counts)' $(GRADE_CHECKS)/cell_counts.txt; exit $$status

# The static drops of the two levels add, so their sum per rail must stay
# within the whole budget. A budget of 1% must be refused.
ir_sum = $(PYTHON_EXE) scripts/ir_sum.py --slice-report $(SIGNOFF_OUT)/eca_slice_$(GRADE)/report.json \
  --top-report $(SIGNOFF_OUT)/eca_top_$(GRADE)/report.json --limit-pct $(1)

ir-sum-1100: scripts/ir_sum.py
	@mkdir -p $(GRADE_CHECKS)
	set -o pipefail; $(call ir_sum,$(IR_LIMIT_PCT)) | tee $(GRADE_CHECKS)/ir_sum.txt

ir-sum-1100-refuses: scripts/ir_sum.py
	$(call ir_sum,1.0) >$(GRADE_CHECKS)/ir_sum_refused.txt; test $$? -eq 1
	grep -E '^FAIL IR of slice and top: [12] of 2 rails over 1.0 %' $(GRADE_CHECKS)/ir_sum_refused.txt

# RELEASE 1.5: LOW-POWER REVISION OF THE GRADE
# The grade's rules run again with GRADE=1100lp, on its own RTL tree and
# design files, in build/grade_1100lp, with the grade's constraints.
LP := 1100lp
LP_VARIABLES := GRADE=$(LP) GRADE_CLOCK=$(GRADE_CLOCK) 'GRADE_RELEASE=release 1.5 (low-power revision of the 1.1 GHz grade)'
lp_make = $(MAKE) --no-print-directory $(LP_VARIABLES)
LP_DIR := build/grade_$(LP)

.PHONY: lp-layouts lp-handoff lp-pictures
lp-layouts:
	$(lp_make) grade-layouts

lp-handoff:
	$(lp_make) handoff-1100

lp-pictures:
	$(lp_make) grade-pictures

# The grade's checks, each on the revision's layouts and sign-off runs.
LP_GRADE_CHECKS := grade-classes supply-places-1100 supply-places-1100-refuses flat-timing-1100 scan-shift-1100 \
  xcheck-1100 clock-trees-1100 check-noc-1100 check-floorplan-1100 spare-reach-1100 cell-counts-1100 ir-sum-1100 \
  ir-sum-1100-refuses
.PHONY: $(addprefix lp-,$(LP_GRADE_CHECKS))
$(addprefix lp-,$(LP_GRADE_CHECKS)): lp-%:
	$(lp_make) $*

# GATED SRAM CHECKS
# Each assertion of the gated SRAMs must trip in the bench on a faulty copy
# of the bank: one whose macros lose the clock edge of every write, one
# whose macros are clocked in every cycle, and one that drops ce_in while a
# read is held, which a gated macro would otherwise hide because it keeps
# its output.
LP_REFUSE_DIR := $(LP_DIR)/refuses
LP_BANK := rtl_1100lp/slice/eca_buffer_bank.sv
LP_BENCH = $(ECO2_SRC)/tb/cell_models.sv $(ECO2_SRC)/tb/eca_ref_pkg.sv $(ECO2_SRC)/tb/eca_tb.sv
LP_EDGE_FAULT := s/\.clock_enable (port_enable),/.clock_enable (port_enable \& ~port_write),/
LP_FREE_FAULT := s/\.clock_enable (port_enable),/.clock_enable (1),/
LP_HELD_FAULT := s/^  assign holding_enable  = write_request | held_read;/  assign holding_enable  = write_request;/

# $(1) fault name, $(2) sed expression
define lp_fault_bench
$(LP_REFUSE_DIR)/$(1)/Veca_tb: $(LP_BANK) $(call design_files,eca_top_$(LP)) | eco2-src
	@mkdir -p $$(@D)
	sed -e '$(2)' $(LP_BANK) >$$(@D)/$$(notdir $(LP_BANK))
	! cmp -s $(LP_BANK) $$(@D)/$$(notdir $(LP_BANK))
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module eca_tb -Mdir $$(@D) $$(patsubst $(LP_BANK),$$(@D)/$$(notdir $(LP_BANK)),$(call design_files,eca_top_$(LP))) \
	  $(LP_BENCH) >$$(@D).log 2>&1 || { tail -20 $$(@D).log; exit 1; }
endef
$(eval $(call lp_fault_bench,lost_edge,$(LP_EDGE_FAULT)))
$(eval $(call lp_fault_bench,free_clock,$(LP_FREE_FAULT)))
$(eval $(call lp_fault_bench,dropped_read,$(LP_HELD_FAULT)))

# EQUIVALENCE OF THE REVISION'S SLICE
# Sign-off's own compare leaves the CRC state to random runs, so the
# synthesized slice is also proved against its RTL with the registers free.
.PHONY: lp-equiv-slice-synth
lp-equiv-slice-synth:
	$(lp_make) EQUIV_DIR=$(LP_DIR)/equiv EQUIV_SLICE_RTL="$(call design_files,eca_slice_$(LP))" \
	  SLICE_NETLIST=$(LP_DIR)/synth/eca_slice/eca_slice.v equiv-slice-synth

# SECTOR CRC CHECK
# The revision's sector CRC must give release 1.4's verdicts and the serial
# CRC's on every compare. Two faulty copies must fail: one that winds the
# preset back by a bit too few, one that leaves the trailer uncomplemented.
CRC_CHECK_DIR := $(LP_DIR)/crc_half_beats
LP_CRC := rtl_1100lp/slice/eca_sector_crc.sv
CRC_PRESET_FAULT := s/wind_back(PRESET, 64)/wind_back(PRESET, 63)/
CRC_TRAILER_FAULT := s/(~beat\[95:64\])/(beat[95:64])/

# $(1) copy name, $(2) sed expression
define crc_check_bench
$(CRC_CHECK_DIR)/$(1)/Vcrc_half_beats_check: $(LP_CRC) rtl_1100/slice/eca_sector_crc.sv rtl_1100lp/slice/eca_crc32c_step.sv \
  tests/crc_half_beats/crc_half_beats_check.sv
	@mkdir -p $$(@D)
	sed -e 's/^module eca_sector_crc /module released_sector_crc /' rtl_1100/slice/eca_sector_crc.sv >$$(@D)/released_sector_crc.sv
	sed -e '$(2)' $(LP_CRC) >$$(@D)/eca_sector_crc.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module crc_half_beats_check \
	  -Mdir $$(@D) tests/crc_half_beats/crc_half_beats_check.sv $$(@D)/released_sector_crc.sv $$(@D)/eca_sector_crc.sv \
	  rtl_1100lp/slice/eca_crc32c_step.sv >$$(@D).log 2>&1 || { tail -20 $$(@D).log; exit 1; }
endef
$(eval $(call crc_check_bench,revision,))
$(eval $(call crc_check_bench,short_preset,$(CRC_PRESET_FAULT)))
$(eval $(call crc_check_bench,plain_trailer,$(CRC_TRAILER_FAULT)))

.PHONY: crc-half-beats crc-half-beats-refuses
crc-half-beats: $(CRC_CHECK_DIR)/revision/Vcrc_half_beats_check
	cmp -s $(LP_CRC) $(CRC_CHECK_DIR)/revision/eca_sector_crc.sv
	$< >$(CRC_CHECK_DIR)/revision.txt 2>&1 || { tail -5 $(CRC_CHECK_DIR)/revision.txt; exit 1; }
	grep -m1 'crc_half_beats: [0-9]* compares' $(CRC_CHECK_DIR)/revision.txt
	grep -q '^crc_half_beats: PASSED' $(CRC_CHECK_DIR)/revision.txt

crc-half-beats-refuses: $(addprefix $(CRC_CHECK_DIR)/,short_preset/Vcrc_half_beats_check plain_trailer/Vcrc_half_beats_check)
	@for copy in short_preset plain_trailer; do \
	  ! cmp -s $(LP_CRC) $(CRC_CHECK_DIR)/$$copy/eca_sector_crc.sv || { echo "crc-half-beats-refuses: $$copy is not faulty"; exit 1; }; \
	  ! $(CRC_CHECK_DIR)/$$copy/Vcrc_half_beats_check >$(CRC_CHECK_DIR)/$$copy.txt 2>&1 || { echo "crc-half-beats-refuses: $$copy passed"; exit 1; }; \
	  grep -m1 'crc_half_beats: FAILED' $(CRC_CHECK_DIR)/$$copy.txt || exit 1; \
	done
	@echo "crc-half-beats-refuses: both faulty copies refused"

.PHONY: sram-gate-refuses
sram-gate-refuses: $(addprefix $(LP_REFUSE_DIR)/,lost_edge/Veca_tb free_clock/Veca_tb dropped_read/Veca_tb)
	$(LP_REFUSE_DIR)/lost_edge/Veca_tb +test=workload +period_ns=0.909 >$(LP_REFUSE_DIR)/lost_edge.log 2>&1 || true
	grep -m1 'sram: an access cycle lost its clock edge' $(LP_REFUSE_DIR)/lost_edge.log
	$(LP_REFUSE_DIR)/free_clock/Veca_tb +test=workload +period_ns=0.909 >$(LP_REFUSE_DIR)/free_clock.log 2>&1 || true
	grep -m1 'sram: a cycle without access reached the macro' $(LP_REFUSE_DIR)/free_clock.log
	$(LP_REFUSE_DIR)/dropped_read/Veca_tb +test=backpressure,done_credit +period_ns=0.909 >$(LP_REFUSE_DIR)/dropped_read.log 2>&1 || true
	grep -m1 'bank: a read that was not taken is not repeated' $(LP_REFUSE_DIR)/dropped_read.log
	@echo "sram-gate-refuses: all three faulty banks refused"

# STEADY-STATE POWER
# One chunk period (261 cycles) of the steady stream, beside the workload's
# figure, for release 1.4's grade slice and its low-power revision. It is an
# analysis only, from two power runs that end at the window's edges; sign-off
# measures the whole workload run.
POWER_WINDOW := --from-ns 3400 --to-ns 3637.25
POWER_WINDOW_DIR := build/power_window

.PHONY: power-window
power-window: scripts/power_window.py
	python3 scripts/power_window.py --config signoff/eca_slice_1100.toml $(POWER_WINDOW) --out $(POWER_WINDOW_DIR)/eca_slice_1100
	python3 scripts/power_window.py --config signoff/eca_slice_1100lp.toml $(POWER_WINDOW) --out $(POWER_WINDOW_DIR)/eca_slice_1100lp

# POWER BY CLASS
# The sign-off power of one configuration, broken down by class, for
# example make power-breakdown POWER_CONFIG=eca_top_1100.
POWER_CONFIG ?= eca_slice_1100lp
POWER_LEVEL = $(if $(findstring slice,$(POWER_CONFIG)),eca_slice,eca_top)
POWER_BREAKDOWN_DIR := build/power_breakdown

.PHONY: power-breakdown
power-breakdown: scripts/power_breakdown.py
	$(SIGNOFF) run signoff/$(POWER_CONFIG).toml --only power --out $(POWER_BREAKDOWN_DIR)/$(POWER_CONFIG)
	python3 scripts/power_breakdown.py --run $(POWER_BREAKDOWN_DIR)/$(POWER_CONFIG) --level $(POWER_LEVEL) \
	  --netlist $(POWER_BREAKDOWN_DIR)/$(POWER_CONFIG)/layout/final.v | tee $(POWER_BREAKDOWN_DIR)/$(POWER_CONFIG).txt

# RELEASES 1.6 AND 1.7: STATUS READS IN A CORE RESET
# ECO 3 on the two parts that are handed over: release 1.6 on release 1.5's
# top and release 1.7 on release 1.3's top. The slices are those of releases
# 1.5 and 1.2, and releases 1.0 to 1.5 stay as they are built.
ECO3_CHECKS := $(ECO3_DIR)/checks
ECO3_LP_CHECKS := $(ECO3_LP_DIR)/checks

.PHONY: eco3-layouts flat-timing-eco3 flat-timing-eco3-lp check-noc-eco3 check-noc-eco3-lp clock-tree-eco3 \
  clock-tree-eco3-lp ir-sum-eco3 ir-sum-eco3-lp
eco3-layouts: layouts lp-layouts
	$(MAKE) --no-print-directory eco3-src synth-eco3 eco3 eco3-lp

flat-timing-eco3:
	TOP_RUN=eca_top_eco3 SLICE_RUN=eca_slice_spares $(MAKE) --no-print-directory flat-timing \
	  TOP_LAYOUT_DIR=$(ECO3_PNR) SLICE_LAYOUT_DIR=$(SPARE_SLICE) CHECKS_DIR=$(ECO3_CHECKS)

flat-timing-eco3-lp:
	TOP_RUN=eca_top_1100lp_eco3 SLICE_RUN=eca_slice_1100lp $(MAKE) --no-print-directory flat-timing \
	  TOP_LAYOUT_DIR=$(ECO3_LP_PNR) SLICE_LAYOUT_DIR=$(LP_SPARE_SLICE) CHECKS_DIR=$(ECO3_LP_CHECKS) \
	  FLAT_SDC=constraints/eca_top_1100.sdc

check-noc-eco3:
	$(MAKE) --no-print-directory check-noc TOP_LAYOUT_DIR=$(ECO3_PNR) CHECKS_DIR=$(ECO3_CHECKS)

check-noc-eco3-lp:
	$(MAKE) --no-print-directory check-noc TOP_LAYOUT_DIR=$(ECO3_LP_PNR) CHECKS_DIR=$(ECO3_LP_CHECKS)

clock-tree-eco3:
	@mkdir -p $(ECO3_CHECKS)
	$(call spare_clock_tree,eca_top,$(ECO3_PNR),$(ECO3_CHECKS))

clock-tree-eco3-lp:
	$(lp_make) GRADE_TOP=$(ECO3_LP_PNR) GRADE_CHECKS=$(ECO3_LP_CHECKS) clock-trees-1100

# The static drops of slice and top add up per rail, as for the grade.
# $(1) slice run, $(2) top run, $(3) folder
define ir_sum_release
	@mkdir -p $(3)
	set -o pipefail; $(PYTHON_EXE) scripts/ir_sum.py --slice-report $(SIGNOFF_OUT)/$(1)/report.json \
	  --top-report $(SIGNOFF_OUT)/$(2)/report.json --limit-pct $(IR_LIMIT_PCT) | tee $(3)/ir_sum.txt
endef

ir-sum-eco3: scripts/ir_sum.py
	$(call ir_sum_release,eca_slice_spares,eca_top_eco3,$(ECO3_CHECKS))

ir-sum-eco3-lp: scripts/ir_sum.py
	$(call ir_sum_release,eca_slice_1100lp,eca_top_1100lp_eco3,$(ECO3_LP_CHECKS))

# HAND-OFF OF RELEASES 1.6 AND 1.7
# The views of each part, built and read back as its start release's are,
# in a folder of their own. ECO 3 used no spare, so the inventories are
# those of the start releases.
ECO3_LP_HANDOFF := HANDOFF_DIR=$(ECO3_LP_DIR)/handoff HANDOFF_WORK_DIR=$(ECO3_LP_DIR)/handoff_work \
  HANDOFF_SDC_SUFFIX=_1100 HANDOFF_SLICE_FINAL=$(LP_SPARE_SLICE)/15_final HANDOFF_SLICE_GDS=$(LP_SPARE_SLICE)/eca_slice.gds \
  HANDOFF_SLICE_VIEW_DIR=$(LP_SPARE_SLICE)/views HANDOFF_SLICE_RUN=eca_slice_1100lp \
  HANDOFF_TOP_FINAL=$(ECO3_LP_PNR)/15_final HANDOFF_TOP_GDS=$(ECO3_LP_PNR)/eca_top.gds HANDOFF_TOP_RUN=eca_top_1100lp_eco3 \
  'HANDOFF_INVENTORIES=$(LP_SPARE_SLICE)/eca_slice_spares.csv $(LP_SPARE_TOP)/eca_top_spares.csv' \
  'HANDOFF_RELEASE=release 1.6 (status reads in a core reset, on release 1.5)'
ECO3_HANDOFF := HANDOFF_DIR=$(ECO3_DIR)/handoff HANDOFF_WORK_DIR=$(ECO3_DIR)/handoff_work \
  HANDOFF_TOP_FINAL=$(ECO3_PNR)/15_final HANDOFF_TOP_GDS=$(ECO3_PNR)/eca_top.gds HANDOFF_TOP_RUN=eca_top_eco3 \
  'HANDOFF_INVENTORIES=$(SPARE_SLICE)/eca_slice_spares.csv $(ECO2_PNR)/eca_top_spares.csv' \
  'HANDOFF_RELEASE=release 1.7 (status reads in a core reset, on release 1.3)'

.PHONY: handoff-1.6 handoff-1.7 eco3-lp-handoff
handoff-1.6:
	$(lp_make) eco3-lp-handoff

eco3-lp-handoff:
	$(grade_make) $(ECO3_LP_HANDOFF) handoff handoff-check

handoff-1.7:
	$(MAKE) --no-print-directory $(ECO3_HANDOFF) handoff handoff-check

# CLOSE-UPS OF ECO 3
# The added cells in the west column of each part's top, over the cells and M1.
# $(1) picture, $(2) layout folder, $(3) slice LEF, $(4) area in um
define eco3_picture
$(1): $(2)/15_final.odb flow/image.tcl
	@mkdir -p $$(@D)
	DESIGN_NAME=eca_top RESULTS_DIR=$(2) IMAGE_STAGE=15_final IMAGE_SUPPLY=0 BLOCK_LEFS=$(3) \
	  IMAGE_LAYERS="M1" IMAGE_HIGHLIGHT='eco3_*' IMAGE_AREA="$(4)" IMAGE_RESOLUTION=0.08 \
	  QT_QPA_PLATFORM=offscreen IMAGE_FILE=$$@ $(OPENROAD) -exit flow/image.tcl >$$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
ECO3_PICTURES := $(ECO3_LP_DIR)/pictures/eca_top_1100lp_eco3_added.png $(ECO3_DIR)/pictures/eca_top_eco3_added.png
$(eval $(call eco3_picture,$(word 1,$(ECO3_PICTURES)),$(ECO3_LP_PNR),$(LP_SPARE_SLICE)/views/eca_slice.lef,0 45 40 100))
$(eval $(call eco3_picture,$(word 2,$(ECO3_PICTURES)),$(ECO3_PNR),$(SPARE_SLICE_LEF),0 125 40 190))

.PHONY: eco3-pictures
eco3-pictures: $(ECO3_PICTURES)

# STATUS READ TEST OF RELEASES 1.6 AND 1.7
# Release 1.3's and release 1.5's RTL hold a status read for the whole core
# reset, so the bench of ECO 3 must fail on both.
ECO3_REFUSE_DIR := $(ECO3_DIR)/refuses
ECO3_BENCH = $(ECO3_SRC)/tb/cell_models.sv $(ECO3_SRC)/tb/eca_ref_pkg.sv $(ECO3_SRC)/tb/eca_tb.sv
ECO3_REFUSAL := read of [A-Z_]+( of slice [0-3])? [(][0-9a-f]{3}[)] in the core reset took [0-9]+ wait states, expected at most 16

# $(1) folder, $(2) RTL files
define eco3_refuse_bench
$(1)/Veca_tb: $(ECO3_SRC)/patched $(ECO2_SRC)/patched
	@mkdir -p $$(@D)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module eca_tb -Mdir $$(@D) $(2) $(ECO3_BENCH) >$$(@D).log 2>&1 || { tail -20 $$(@D).log; exit 1; }
endef
$(eval $(call eco3_refuse_bench,$(ECO3_REFUSE_DIR)/release_1.3,$(ECO2_FILES)))
$(eval $(call eco3_refuse_bench,$(ECO3_REFUSE_DIR)/release_1.5,$(call design_files,eca_top_1100lp)))

# $(1) release, $(2) clock period in ns
define eco3_refusal
	$(ECO3_REFUSE_DIR)/release_$(1)/Veca_tb +test=reset_core_reads +seed=1 +period_ns=$(2) \
	  >$(ECO3_REFUSE_DIR)/release_$(1).txt 2>&1 || true
	grep -m1 -E '$(ECO3_REFUSAL)' $(ECO3_REFUSE_DIR)/release_$(1).txt
	grep -v '^- ' $(ECO3_REFUSE_DIR)/release_$(1).txt | tail -n 1 | grep -x 'BENCH FAIL'
endef

.PHONY: bench-eco3-refuses bench-eco3-refuses-lp
bench-eco3-refuses: $(ECO3_REFUSE_DIR)/release_1.3/Veca_tb
	$(call eco3_refusal,1.3,1.0)

bench-eco3-refuses-lp: $(ECO3_REFUSE_DIR)/release_1.5/Veca_tb
	$(call eco3_refusal,1.5,0.909)

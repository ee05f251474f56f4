# HAND-OFF VIEWS
# Views of each level for chip integration, from the final databases and
# the last whole sign-off run, in build/handoff/LEVEL/. make handoff starts
# the folder anew. Layouts and sign-off results are read as inputs, not
# prerequisites, so that make never rebuilds a signed-off layout because a
# script upstream has changed. A missing input fails the target.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK_DIR ?= build/handoff_work
SLICE_FINAL ?= $(PNR_DIR)/eca_slice/14_final
SLICE_GDS ?= $(PNR_DIR)/eca_slice/eca_slice.gds
SLICE_VIEW_DIR ?= $(PNR_DIR)/eca_slice/views
TOP_FINAL ?= $(PNR_DIR)/eca_top/14_final
SIGNOFF_OUT ?= build/signoff
HANDOFF_SLICE_FINAL ?= $(SLICE_FINAL)
HANDOFF_SLICE_GDS ?= $(SLICE_GDS)
HANDOFF_SLICE_VIEW_DIR ?= $(SLICE_VIEW_DIR)
HANDOFF_SLICE_RUN ?= eca_slice
HANDOFF_TOP_FINAL ?= $(TOP_FINAL)
HANDOFF_TOP_GDS ?= $(TOP_GDS)
HANDOFF_TOP_RUN ?= eca_top
HANDOFF_INVENTORIES ?=
HANDOFF_RELEASE ?= release 1.0
HANDOFF_SDC_SUFFIX ?=
OPENROAD ?= openroad
PYTHON_EXE ?= python3
HANDOFF_LEVELS := eca_slice eca_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

handoff_final = $(if $(filter eca_top,$(1)),$(HANDOFF_TOP_FINAL),$(HANDOFF_SLICE_FINAL))
handoff_run = $(if $(filter eca_top,$(1)),$(HANDOFF_TOP_RUN),$(HANDOFF_SLICE_RUN))
handoff_inventory = $(filter %/$(1)_spares.csv,$(HANDOFF_INVENTORIES))
handoff_blocks = $(if $(filter eca_top,$(1)),BLOCK_LEFS=$(HANDOFF_DIR)/eca_slice/eca_slice.lef)
# $(1) level, $(2) corner. The hand-off timing views are functional only,
# so the top's constraints and its read-back take the slice views that the
# top was signed off with, which also hold the shift paths.
handoff_block_libs = $(if $(filter eca_top,$(1)),BLOCK_LIBS=$(HANDOFF_DIR)/eca_slice/eca_slice_$(2).lib)
signoff_block_libs = $(if $(filter eca_top,$(1)),BLOCK_LIBS=$(HANDOFF_SLICE_VIEW_DIR)/eca_slice_$(2).lib)
handoff_env = DESIGN_NAME=$(1) RESULTS_DIR=$(PNR_DIR)/$(1) FINAL=$(call handoff_final,$(1)) VIEW_DIR=$(HANDOFF_DIR)/$(1) \
  SDC_FILE=constraints/$(1)$(HANDOFF_SDC_SUFFIX).sdc $(call handoff_blocks,$(1))
handoff_need = @test -f $(1) || { echo "hand-off: no $(1)"; exit 1; }

# $(1) level
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _lvs.v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc))) \
  $(if $(call handoff_inventory,$(1)),$(HANDOFF_DIR)/$(1)/$(1)_spares.csv)

# SIGN-OFF REPORTS
HANDOFF_REPORTS := report.json $(addprefix ir/,VDD.voltage.csv VSS.voltage.csv VDD.current.csv VSS.current.csv) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(addprefix timing/$(mode)/$(corner)/,\
  setup.rpt hold.rpt max_slew.rpt max_capacitance.rpt max_fanout.rpt max_skew.rpt min_period.rpt min_pulse_width.rpt)))

.PHONY: $(addprefix handoff-reports-,$(HANDOFF_LEVELS))
$(addprefix handoff-reports-,$(HANDOFF_LEVELS)): handoff-reports-%:
	@for report in $(HANDOFF_REPORTS); do \
	  test -f $(SIGNOFF_OUT)/$(call handoff_run,$*)/$$report || { echo "hand-off: no $(SIGNOFF_OUT)/$(call handoff_run,$*)/$$report"; exit 1; }; \
	  mkdir -p $(HANDOFF_DIR)/$*/reports/$$(dirname $$report); \
	  cp $(SIGNOFF_OUT)/$(call handoff_run,$*)/$$report $(HANDOFF_DIR)/$*/reports/$$report; \
	done

# COPIES OF BUILT VIEWS
# The slice's abstract is the one that the top was laid out and signed off
# with.
$(HANDOFF_DIR)/eca_slice/eca_slice.gds:
	$(call handoff_need,$(HANDOFF_SLICE_GDS))
	@mkdir -p $(@D)
	cp $(HANDOFF_SLICE_GDS) $@

$(HANDOFF_DIR)/eca_top/eca_top.gds:
	$(call handoff_need,$(HANDOFF_TOP_GDS))
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_GDS) $@

$(HANDOFF_DIR)/eca_slice/eca_slice.lef:
	$(call handoff_need,$(HANDOFF_SLICE_VIEW_DIR)/eca_slice.lef)
	@mkdir -p $(@D)
	cp $(HANDOFF_SLICE_VIEW_DIR)/eca_slice.lef $@

# SPARE INVENTORIES
define handoff_spares
$(HANDOFF_DIR)/$(1)/$(1)_spares.csv:
	$$(call handoff_need,$(call handoff_inventory,$(1)))
	@mkdir -p $$(@D)
	cp $(call handoff_inventory,$(1)) $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(if $(call handoff_inventory,$(level)),$(eval $(call handoff_spares,$(level)))))

# PARASITICS AND CONSTRAINTS
# OpenROAD extracts from the final DEF, as sign-off does. The router's own
# extraction reads 5 to 9% more capacitance than sign-off's, so it does not
# serve here. The constraints of each mode are written at each corner,
# because the reference pin of the port budgets is chosen by the clock
# arrivals of that corner (flow/gate_conditions.tcl keeps the registers
# behind clock gates among them in shift mode).
define handoff_timing
$(HANDOFF_DIR)/$(1)/$(1).spef: flow/handoff_timing.tcl $(PNR_COMMON) $(if $(filter eca_top,$(1)),$(HANDOFF_DIR)/eca_slice/eca_slice.lef)
	$$(call handoff_need,$(call handoff_final,$(1)).def)
	@mkdir -p $$(@D) $(HANDOFF_WORK_DIR)/$(1)
	$(call handoff_env,$(1)) VIEW=SPEF $(OPENROAD) -no_splash -threads $(TOOL_THREADS) -exit flow/handoff_timing.tcl \
	  >$(HANDOFF_WORK_DIR)/$(1)/spef.log 2>&1 || { tail -20 $(HANDOFF_WORK_DIR)/$(1)/spef.log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/$(1).spef constraints/$(1)$(HANDOFF_SDC_SUFFIX).sdc
	$(call handoff_env,$(1)) $$(call signoff_block_libs,$(1),$$(word 2,$$(subst _, ,$$*))) \
	  VIEW=SDC SIGNOFF_MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) LIBERTY_DIR=$(HANDOFF_WORK_DIR)/$(1)/liberty_$$* \
	  $(OPENROAD) -no_splash -threads $(TOOL_THREADS) -exit flow/handoff_timing.tcl \
	  >$(HANDOFF_WORK_DIR)/$(1)/sdc_$$*.log 2>&1 || { tail -20 $(HANDOFF_WORK_DIR)/$(1)/sdc_$$*.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_timing,$(level))))

# MANIFEST
.PHONY: handoff handoff-views handoff-check
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)) handoff-reports-$(level))

handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK_DIR)
	$(MAKE) --no-print-directory handoff-views
	$(PYTHON_EXE) scripts/handoff_manifest.py --views $(HANDOFF_DIR) --signoff $(SIGNOFF_OUT) \
	  --layout eca_slice=$(HANDOFF_SLICE_FINAL).def eca_top=$(HANDOFF_TOP_FINAL).def \
	  --run eca_slice=$(HANDOFF_SLICE_RUN) eca_top=$(HANDOFF_TOP_RUN) --release '$(HANDOFF_RELEASE)'

# READ-BACK
# A fresh OpenROAD session a level, mode and corner reads the hand-off views
# of the level, the top with the slices by their own, and compares the worst
# slack with the last sign-off run of the level. The tolerance is 0.1 ps:
# the session reads the same data with the same timer, so only rounding may
# differ, while the smallest fault seen (registers behind clock gates left
# untimed in shift mode) moved hold by 0.35 ps.
READBACK_TOLERANCE_NS := 0.0001
READBACK_SESSIONS := func_SS func_FF shift_FF
READBACK_DIR := $(HANDOFF_WORK_DIR)/check
handoff_listed = grep -q '^$(2),' $(HANDOFF_DIR)/$(1)/MANIFEST.csv
readback_runs := $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call handoff_run,$(level)))

handoff-check:
	@for manifest in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/MANIFEST.csv); do \
	  test -f $$manifest || { echo "hand-off: no $$manifest"; exit 1; }; \
	done
	rm -rf $(READBACK_DIR)
	mkdir -p $(READBACK_DIR)
	test $$(ls $(HANDOFF_DIR)/*/*.sdc | wc -l) -eq $(words $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS))))
	! grep -n -E '^\s*source\b|at_mean_arrival|/opt/signoff' $(HANDOFF_DIR)/*/*.sdc
	$(foreach level,$(HANDOFF_LEVELS),$(if $(call handoff_inventory,$(level)),$(call handoff_listed,$(level),$(level)_spares.csv);))
	scripts/check_abstract.tcl $(HANDOFF_DIR)/eca_top/eca_top.lef $(HANDOFF_TOP_FINAL).def
	! scripts/check_abstract.tcl $(HANDOFF_WORK_DIR)/eca_top/eca_top_plain.lef $(HANDOFF_TOP_FINAL).def >$(READBACK_DIR)/plain_abstract.log
	grep -E '^Top abstract: FAIL, [0-9]+ of [0-9]+ NoC tracks under M7 OBS' $(READBACK_DIR)/plain_abstract.log
	@status=0; for pair in $(readback_runs); do level=$${pair%%=*}; run=$${pair#*=}; \
	  for session in $(READBACK_SESSIONS); do \
	    READBACK_LEVEL=$$level HANDOFF_DIR=$(HANDOFF_DIR) SLICE_VIEW_DIR=$(HANDOFF_SLICE_VIEW_DIR) READBACK_DIR=$(READBACK_DIR) \
	      READBACK_MODE=$${session%_*} READBACK_CORNER=$${session#*_} \
	      SIGNOFF_REPORT=$(SIGNOFF_OUT)/$$run/report.json READBACK_TOLERANCE_NS=$(READBACK_TOLERANCE_NS) \
	      $(OPENROAD) -no_splash -threads $(TOOL_THREADS) -exit scripts/handoff_readback.tcl >$(READBACK_DIR)/$${level}_$$session.log 2>&1 \
	      || status=1; \
	    grep -E '^(Read-back|Error)' $(READBACK_DIR)/$${level}_$$session.log || { tail -5 $(READBACK_DIR)/$${level}_$$session.log; status=1; }; \
	  done; \
	done; exit $$status

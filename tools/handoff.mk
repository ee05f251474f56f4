# HAND-OFF VIEWS BY LAYPNR
# The top's abstract, the netlists of both levels and the top's timing
# views. The rest of the hand-off is in flow/handoff.mk.
include flow/handoff.mk

$(HANDOFF_DIR)/eca_top/eca_top.lef: flow/top_abstract.tcl $(PNR_COMMON)
	$(call handoff_need,$(HANDOFF_TOP_FINAL).odb)
	@mkdir -p $(@D) $(HANDOFF_WORK_DIR)/eca_top
	$(call handoff_env,eca_top) ABSTRACT_LEF=$@ PLAIN_LEF=$(HANDOFF_WORK_DIR)/eca_top/eca_top_plain.lef \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(HANDOFF_WORK_DIR)/eca_top/abstract.log flow/top_abstract.tcl >/dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_WORK_DIR)/eca_top/abstract.log; exit 1; }

# $(1) level
define handoff_netlists
$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_lvs.v &: flow/handoff_views.tcl $(PNR_COMMON)
	$$(call handoff_need,$(call handoff_final,$(1)).odb)
	@mkdir -p $$(@D) $(HANDOFF_WORK_DIR)/$(1)
	$(call handoff_env,$(1)) VIEW=NETLIST \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(HANDOFF_WORK_DIR)/$(1)/netlist.log flow/handoff_views.tcl >/dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_WORK_DIR)/$(1)/netlist.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlists,$(level))))

# One corner a session, in functional mode, from the constraints without
# port drivers.
define handoff_timing_view
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: flow/handoff_views.tcl $(PNR_COMMON) constraints/$(1)$(HANDOFF_SDC_SUFFIX).sdc \
    $(HANDOFF_DIR)/$(1)/$(1).spef $(if $(filter eca_top,$(1)),$(HANDOFF_DIR)/eca_slice/eca_slice_%.lib)
	$$(call handoff_need,$(call handoff_final,$(1)).odb)
	$(call handoff_env,$(1)) $$(call handoff_block_libs,$(1),$$*) VIEW=$$* PORT_DRIVERS=0 \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(HANDOFF_WORK_DIR)/$(1)/$$*.log flow/handoff_views.tcl >/dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_WORK_DIR)/$(1)/$$*.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_timing_view,$(level))))

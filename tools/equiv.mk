# EQUIVALENCE
# Each check runs in a folder of its own with its inputs in in/ below it.
# The checker refuses a path through a symbolic link, and build/ is one, so
# the folder is entered and the libraries are named by their real paths.
EQUIV_DIR ?= build/equiv
EQUIV_BUDGET_S ?= 240
EQUIV_SLICE_RTL ?= $(call design_files,eca_slice)
EQUIV_TOP_RTL ?= $(call design_files,eca_top)

equiv_liberty = $(realpath $(shell echo 'source flow/platform.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh))
design_clocks = $(shell python3 -c 'import json, sys; print(", ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)

# $(1) check, $(2) top, $(3) RTL files, $(4) further options
define equiv_reference
$(EQUIV_DIR)/$(1)/in/reference.v: tools/equiv.mk designs/$(2).json $(3) | $(PLATFORM_DIR)/config.mk
	@mkdir -p $$(@D)
	@echo "$(GATESYN) ref --top $(2) $(4) -o $$@"
	@$(GATESYN) ref --top $(2) $$(foreach lib,$$(equiv_liberty),--lib $$(lib)) $(4) \
	  --findings $$(@D)/reference.findings -o $$@ $(3) >$$(@D)/reference.log 2>&1 \
	  || { tail -20 $$(@D)/reference.log; exit 1; }
endef

# $(1) check, $(2) job template, $(3) top, $(4) exit code that passes
define equiv_run
libraries=$$(printf "'%s', " $(equiv_liberty)); \
sed -e "s|@LIBERTY@|$${libraries%, }|" -e 's|@CLOCKS@|$(call design_clocks,$(3))|' \
  -e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
  tools/$(2).yaml >$(EQUIV_DIR)/$(1)/job.yaml || exit 1; \
cd "$$(realpath $(EQUIV_DIR)/$(1))" || exit 1; \
start=$$SECONDS; \
$(EQCHECK) --config job.yaml >eqcheck.out 2>&1; \
status=$$?; \
grep -h -m1 'Verdict' eqcheck.out || tail -5 eqcheck.out; \
echo "$(1): exit $$status after $$((SECONDS - start)) s ($(4) expected)"; \
test $$status -eq $(4)
endef

# REFERENCES
# The placed slice has its scan chains stitched, so its reference has no
# scan_out. The synthesized netlists have no chains and keep every port.
$(eval $(call equiv_reference,slice,eca_slice,$(EQUIV_SLICE_RTL),--remove-port scan_out))
$(eval $(call equiv_reference,slice-synth,eca_slice,$(EQUIV_SLICE_RTL),))
$(eval $(call equiv_reference,top-synth,eca_top,$(EQUIV_TOP_RTL),--blackbox eca_slice))

# NETLISTS
$(EQUIV_DIR)/slice/in/netlist.v: tools/write_netlist.tcl $(PNR_DIR)/eca_slice/8_place.odb
	@mkdir -p $(@D)
	DATABASE=$(PNR_DIR)/eca_slice/8_place.odb NETLIST=$@ REMOVED_PORTS=scan_out \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(EQUIV_DIR)/slice/write_netlist.log tools/write_netlist.tcl >/dev/null 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/slice/write_netlist.log; exit 1; }

$(EQUIV_DIR)/slice-synth/in/netlist.v: $(SLICE_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(EQUIV_DIR)/top-synth/in/netlist.v: $(TOP_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# BAD INPUT
# One AND2 of the placed netlist becomes an OR2 of the same size, and the
# check must find the difference (exit 1). A time-out or no answer fails.
$(EQUIV_DIR)/refuses/in/reference.v: $(EQUIV_DIR)/slice/in/reference.v
	@mkdir -p $(@D)
	cp $< $@
	cp $<.boxes $@.boxes

$(EQUIV_DIR)/refuses/in/netlist.v: $(EQUIV_DIR)/slice/in/netlist.v
	@mkdir -p $(@D)
	sed '0,/^\( *\)AND2x\([0-9]*\)_/s//\1OR2x\2_/' $< >$@
	@! cmp -s $< $@ || { echo "no AND2 cell to change in $<"; exit 1; }
	@diff $< $@ | grep '^>'

# CHECKS
.PHONY: equiv-slice equiv-slice-synth equiv-top-synth equiv-refuses

equiv-slice: $(EQUIV_DIR)/slice/in/reference.v $(EQUIV_DIR)/slice/in/netlist.v
	@$(call equiv_run,slice,eqcheck_slice,eca_slice,0)

equiv-slice-synth: $(EQUIV_DIR)/slice-synth/in/reference.v $(EQUIV_DIR)/slice-synth/in/netlist.v
	@$(call equiv_run,slice-synth,eqcheck_slice_synth,eca_slice,0)

equiv-top-synth: $(EQUIV_DIR)/top-synth/in/reference.v $(EQUIV_DIR)/top-synth/in/netlist.v
	@$(call equiv_run,top-synth,eqcheck_top_synth,eca_top,0)

equiv-refuses: $(EQUIV_DIR)/refuses/in/reference.v $(EQUIV_DIR)/refuses/in/netlist.v
	@$(call equiv_run,refuses,eqcheck_slice,eca_slice,1)

# PROJECT SIMULATIONS
# Every result lands in build/sims/.
SIMS_DIR ?= build/sims
SIM_SEED ?= 1
SIM_TIMEOUT_S ?= 600
XCHECK_CYCLES ?= 500
XCHECK_RANDOM_CYCLES ?= 3000

sim_run = timeout $(SIM_TIMEOUT_S) $(POPPY) sim -nospecify --seed $(SIM_SEED)

# RESET X CHECK
# Four runs per level: idle and random inputs, each with an unknown clock
# gate enable giving an unknown edge and with it keeping the gate closed.
XCHECK_MODELS := tests/models/fakeram_256x64.sv tests/models/kit_cells.sv
XCHECK_RUNS := idle:+cycles=$(XCHECK_CYCLES) \
               idle_gates_closed:+cycles=$(XCHECK_CYCLES)+unknown_enable_closes \
               random:+random+cycles=$(XCHECK_RANDOM_CYCLES) \
               random_gates_closed:+random+cycles=$(XCHECK_RANDOM_CYCLES)+unknown_enable_closes

# $(1) level, $(2) folder, $(3) RTL files, $(4) runs, $(5) runs that must pass (all if empty)
define xcheck_run
	@rm -rf $(2) && mkdir -p $(2)
	@printf '%s\n' $(3) $(XCHECK_MODELS) tests/reset_xcheck/xcheck_$(patsubst eca_%,%,$(1)).sv >$(2)/files.f
	@passed=0; total=0; \
	for run in $(4); do \
	  name=$${run%%:*}; plusargs=$$(echo "$${run#*:}" | sed 's/+/ +/g'); \
	  total=$$((total + 1)); \
	  $(sim_run) -f $(2)/files.f --top xcheck_$(patsubst eca_%,%,$(1)) $$plusargs >$(2)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -h '^xcheck \|^unknown: \|^in reset: \|^ahb_hreadyout ' $(2)/$$name.log \
	    || { echo "$$name: no verdict, exit $$status"; tail -5 $(2)/$$name.log; }; \
	  if [ $$status -eq 0 ] && grep -q '^xcheck .*: 0 unknown control outputs .*, 0 valid or ready' $(2)/$$name.log; then \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "xcheck $(1): $$passed of $$total runs pass"; \
	test $$passed -eq $(if $(5),$(5),$$total)
endef

.PHONY: xcheck-slice xcheck-top xcheck-refuses

xcheck-slice:
	$(call xcheck_run,eca_slice,$(SIMS_DIR)/xcheck_slice,$(call design_files,$(SLICE_DESIGN)),$(XCHECK_RUNS))

xcheck-top:
	$(call xcheck_run,eca_top,$(SIMS_DIR)/xcheck_top,$(call design_files,$(TOP_DESIGN)),$(XCHECK_RUNS))

# RESET X CHECK REFUSALS
# One slice copy loses the reset of its descriptor slot valid bits, and the
# top copy loses the reset term of a tracker entry's state clock gate, the
# fault of DR-5. Each must give an unknown valid or ready output. A second
# slice copy resets iss_ready's register high and drops its reset gating,
# which must be seen high in reset.
XCHECK_REFUSE_DIR := $(SIMS_DIR)/xcheck_refuses
SLOT_FILE := rtl/slice/eca_descriptor_control.sv
ENTRY_FILE := rtl/top/eca_tracker_entry.sv
SLOT_COPY := $(XCHECK_REFUSE_DIR)/copies/$(notdir $(SLOT_FILE))
ENTRY_COPY := $(XCHECK_REFUSE_DIR)/copies/$(notdir $(ENTRY_FILE))
READY_COPY := $(XCHECK_REFUSE_DIR)/copies/ready/$(notdir $(SLOT_FILE))
HANDSHAKE_OUTPUTS := dsc_ready|cpl_valid|iss_ready|done_valid|sec_ready|old_ready|chk_valid|pdl_valid

xcheck-refuses:
	@rm -rf $(XCHECK_REFUSE_DIR) && mkdir -p $(dir $(READY_COPY))
	sed '/^ *slot_valid *<= *2.b00;/d' $(SLOT_FILE) >$(SLOT_COPY)
	! cmp -s $(SLOT_FILE) $(SLOT_COPY)
	sed 's/^\( *assign state_enable = .*\) || reset;/\1;/' $(ENTRY_FILE) >$(ENTRY_COPY)
	! cmp -s $(ENTRY_FILE) $(ENTRY_COPY)
	sed -e 's/^\( *assign iss_ready = ready_q\) & rst_n;/\1;/' -e 's/^\( *ready_q *<= *\)1.b0;/\11'"'"'b1;/' $(SLOT_FILE) >$(READY_COPY)
	test $$(diff $(SLOT_FILE) $(READY_COPY) | grep -c '^>') -eq 2
	$(call xcheck_run,eca_slice,$(XCHECK_REFUSE_DIR)/slice,$(patsubst $(SLOT_FILE),$(SLOT_COPY),$(call design_files,eca_slice)),$(word 1,$(XCHECK_RUNS)),0)
	@grep -Eq '^unknown: ($(HANDSHAKE_OUTPUTS))' $(XCHECK_REFUSE_DIR)/slice/idle.log
	$(call xcheck_run,eca_top,$(XCHECK_REFUSE_DIR)/top,$(patsubst $(ENTRY_FILE),$(ENTRY_COPY),$(call design_files,eca_top)),$(word 4,$(XCHECK_RUNS)),0)
	@grep -Eq '^unknown: ($(HANDSHAKE_OUTPUTS))' $(XCHECK_REFUSE_DIR)/top/random_gates_closed.log
	$(call xcheck_run,eca_slice,$(XCHECK_REFUSE_DIR)/ready,$(patsubst $(SLOT_FILE),$(READY_COPY),$(call design_files,eca_slice)),$(word 1,$(XCHECK_RUNS)),0)
	@grep -q '^in reset: iss_ready is 1' $(XCHECK_REFUSE_DIR)/ready/idle.log
	@echo "xcheck refusals: all three faulty copies refused"

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells behave
# alike, so each RVT module is copied under their names, and the shared
# primitives are kept once.
SIM_CELLS := $(SIMS_DIR)/cells/asap7_cells.v
STDCELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
PRIMITIVE_MODEL = $(firstword $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_*.v))

$(SIM_CELLS): tools/sims.mk | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(@D)
	test -n "$(PRIMITIVE_MODEL)"
	awk '/^primitive/ { keep = 1 } keep { print } /^endprimitive/ { keep = 0 }' $(PRIMITIVE_MODEL) >$@.tmp
	for flavour in R L SL; do \
	  cat $(STDCELL_MODELS) | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" >>$@.tmp || exit 1; \
	done
	mv $@.tmp $@

# PLACED NETLISTS
# Every port is kept, the scan outputs included.
$(SIMS_DIR)/netlists/%.v: tools/write_netlist.tcl $(PNR_DIR)/%/8_place.odb
	@mkdir -p $(@D)
	DATABASE=$(PNR_DIR)/$*/8_place.odb NETLIST=$@ REMOVED_PORTS= \
	  $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(@D)/$*.log tools/write_netlist.tcl >/dev/null 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

# SCAN SHIFT
# The top runs with the placed slice netlist under each of its four slice
# instances, so every chain is followed from its top port.
SCAN_BENCH := tests/scan_shift/scan_shift_check.sv
SCAN_MODELS = rtl/common/eca_pkg.sv $(SIM_CELLS) tests/models/fakeram_256x64.sv

# $(1) level, $(2) folder, $(3) netlists, $(4) result that passes
define scan_run
	@mkdir -p $(2)
	@printf '%s\n' $(SCAN_MODELS) $(3) $(SCAN_BENCH) tests/scan_shift/scan_shift_$(patsubst eca_%,%,$(1)).sv >$(2)/files.f
	@start=$$SECONDS; \
	$(sim_run) -f $(2)/files.f --top scan_shift_$(patsubst eca_%,%,$(1)) >$(2)/shift.log 2>&1; \
	status=$$?; \
	grep -h '^chain ' $(2)/shift.log | grep -v 'bits match$$' | head -8; \
	grep -h '^scan shift ' $(2)/shift.log || { echo "scan shift $(1): no verdict, exit $$status"; tail -5 $(2)/shift.log; }; \
	echo "scan shift $(1): exit $$status after $$((SECONDS - start)) s"; \
	grep -q '^scan shift $(1): $(4)' $(2)/shift.log && test $$status -eq $(if $(findstring all match,$(4)),0,1)
endef

.PHONY: scan-shift-slice scan-shift-top scan-shift-refuses

scan-shift-slice: $(SIM_CELLS) $(SIMS_DIR)/netlists/eca_slice.v
	$(call scan_run,eca_slice,$(SIMS_DIR)/scan_slice,$(SIMS_DIR)/netlists/eca_slice.v,[0-9]* chains.* all match)

scan-shift-top: $(SIM_CELLS) $(SIMS_DIR)/netlists/eca_slice.v $(SIMS_DIR)/netlists/eca_top.v
	$(call scan_run,eca_top,$(SIMS_DIR)/scan_top,$(SIMS_DIR)/netlists/eca_slice.v $(SIMS_DIR)/netlists/eca_top.v,[0-9]* chains.* all match)

# SCAN SHIFT REFUSAL
# The scan input of the first scan flop in the slice netlist is left open,
# which must break exactly one chain.
SCAN_REFUSE_DIR := $(SIMS_DIR)/scan_refuses

scan-shift-refuses: $(SIM_CELLS) $(SIMS_DIR)/netlists/eca_slice.v
	@mkdir -p $(SCAN_REFUSE_DIR)
	sed '0,/\.SI([^)]*)/s//.SI()/' $(SIMS_DIR)/netlists/eca_slice.v >$(SCAN_REFUSE_DIR)/eca_slice.v
	! cmp -s $(SIMS_DIR)/netlists/eca_slice.v $(SCAN_REFUSE_DIR)/eca_slice.v
	$(call scan_run,eca_slice,$(SCAN_REFUSE_DIR),$(SCAN_REFUSE_DIR)/eca_slice.v,[0-9]* chains.* 1 fail)

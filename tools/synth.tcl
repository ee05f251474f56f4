# gatesyn tools/synth.tcl TOP OUT_DIR RTL_FILE...
lassign $argv top out_dir
set rtl_files [lrange $argv 2 end]
source flow/platform.tcl
file mkdir $out_dir

set threads 4
if {[info exists ::env(TOOL_THREADS)]} { set threads $::env(TOOL_THREADS) }
set_thread_count $threads

# LIBRARIES
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source $wire_rc_tcl
set_dont_use $synth_dont_use
set_tie_cells -high $tie_high -low $tie_low
set_port_buffer $port_buffer

# REGISTERS
# Registers keep their names and polarity and are never merged, so that the
# sign-off netlist compare pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# At the top the slice is a hardened block. Its timing view is read once a
# layout of the slice has written one (SLICE_LIB).
set read_options [list -top $top]
if {$top eq "eca_top"} {
    lappend read_options -blackbox eca_slice
    if {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
        read_liberty $::env(SLICE_LIB)
    }
}
read_rtl {*}$read_options {*}$rtl_files

# CONSTRAINTS
set SIGNOFF_MODE func
set sdc_file constraints/$top.sdc
if {[info exists ::env(SYNTH_SDC)]} { set sdc_file $::env(SYNTH_SDC) }
read_sdc -read_dir /opt/signoff $sdc_file

# A reset synchronizer's output stays a net of its own, so that no logic
# beyond the test-mode bypass reads the raw reset.
set reset_nets [get_nets -quiet *reset_sync.reset_n_out]
if {[llength $reset_nets]} {
    set_dont_touch $reset_nets
}

# Instantiated clock gates stay, also where the enable is constant.
set clock_gates [get_cells -quiet *.u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} { set effort $::env(SYNTH_EFFORT) }
# A change to a released design is built like its release, operator by
# operator, so that equivalence can prove the unchanged logic against the
# released layout. A popcount rebuilt in another adder order was left
# undecided.
set like_options {}
if {[info exists ::env(SYNTH_LIKE)]} { set like_options [list -like $::env(SYNTH_LIKE)] }
synthesize -effort $effort {*}$like_options

# REPORTS
report_choices > $out_dir/choices.txt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_check_types > $out_dir/design_rules.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record $out_dir/$top.registers.tsv

write_netlist $out_dir/$top.v

# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "SIGNOFF_MODE is func or shift, not $mode" }
set shift [expr {$mode eq "shift"}]

# CLOCK
set clk_period [expr {$shift ? 10000 : 909}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model is typical only, so its delays take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# The layout leaves both free (FREE_TEST_CONTROLS=1), so that its hold repair
# also sees the shift paths.
if {![info exists ::env(FREE_TEST_CONTROLS)] || !$::env(FREE_TEST_CONTROLS)} {
    # Scan enable is off in functional mode and on in shift mode.
    set_case_analysis $shift [get_ports scan_en]
    # Test mode bypasses the reset synchronizer in shift mode only.
    set_case_analysis $shift [get_ports test_mode]
}

# DRIVERS AND LOADS
# A partition's timing views are written with PORT_DRIVERS=0, because a view
# would otherwise count the driver into every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# SOUTH EDGE: NEW SECTORS AND OLD CHUNK
set inputs [get_ports -filter "direction == input" {sec_* old_*}]
set outputs [get_ports -filter "direction == output" {sec_* old_*}]
set_input_delay {*}$core -max 400 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 400 $outputs
set_output_delay {*}$core -min 0 $outputs

# NORTH EDGE: REWRITTEN CHUNK AND PARITY DELTAS
set inputs [get_ports -filter "direction == input" {chk_* pdl_*}]
set outputs [get_ports -filter "direction == output" {chk_* pdl_*}]
set_input_delay {*}$core -max 500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 500 $outputs
set_output_delay {*}$core -min 0 $outputs

# WEST EDGE: ISSUED DESCRIPTORS AND CHUNK DONE
# Both ends are registers, in the top's west column and in the slice, so the
# cycle is split evenly between them.
set inputs [get_ports -filter "direction == input" {iss_* done_*}]
set outputs [get_ports -filter "direction == output" {iss_* done_*}]
set_input_delay {*}$core -max 455 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 455 $outputs
set_output_delay {*}$core -min 0 $outputs

# WEST EDGE: SCAN
# The top gives its scan ports 450 ps and spends up to 200 ps more on wire
# to the slice's west edge.
set_input_delay {*}$core -max 650 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 650 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# WEST EDGE: RESET
if {$shift} {
    set_input_delay {*}$core -max 650 [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
} else {
    # The raw reset is asynchronous and reaches only the synchronizer's first
    # stage, so it is bounded by one clock period and has no hold check.
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}

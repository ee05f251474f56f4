# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "SIGNOFF_MODE is func or shift, not $mode" }
set shift [expr {$mode eq "shift"}]

# CLOCKS
set clk_period [expr {$shift ? 10000 : 909}]
set hclk_period [expr {$shift ? 10000 : 2500}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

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
    # Test mode bypasses the reset synchronizers in shift mode only.
    set_case_analysis $shift [get_ports test_mode]
}

# DRIVERS AND LOADS
# Timing views are written with PORT_DRIVERS=0, because a view would
# otherwise count the driver into every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# WEST EDGE: DESCRIPTORS AND COMPLETIONS
set inputs [get_ports -filter "direction == input" {dsc_* cpl_*}]
set outputs [get_ports -filter "direction == output" {dsc_* cpl_*}]
set_input_delay {*}$core -max 450 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 450 $outputs
set_output_delay {*}$core -min 0 $outputs

# WEST EDGE: AHB-LITE
set inputs [get_ports -filter "direction == input" ahb_*]
set outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 1000 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max 1000 $outputs
set_output_delay {*}$fabric -min 0 $outputs

# SOUTH EDGE: NEW SECTORS AND OLD CHUNKS
set inputs [get_ports -filter "direction == input" {sec_* old_*}]
set outputs [get_ports -filter "direction == output" {sec_* old_*}]
set_input_delay {*}$core -max 400 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 400 $outputs
set_output_delay {*}$core -min 0 $outputs

# NORTH EDGE: REWRITTEN CHUNKS AND PARITY DELTAS
set inputs [get_ports -filter "direction == input" {chk_* pdl_*}]
set outputs [get_ports -filter "direction == output" {chk_* pdl_*}]
set_input_delay {*}$core -max 500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 500 $outputs
set_output_delay {*}$core -min 0 $outputs

# WEST EDGE: SCAN
# Chains never mix clocks. The two highest chains are the top's hclk chains,
# all others run on clk.
set fabric_chains {112 113}
set core_in {}
set core_out {}
set fabric_in {}
set fabric_out {}
for {set chain 0} {$chain < 114} {incr chain} {
    if {$chain in $fabric_chains} {
        lappend fabric_in "scan_in\[$chain\]"
        lappend fabric_out "scan_out\[$chain\]"
    } else {
        lappend core_in "scan_in\[$chain\]"
        lappend core_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core -max 450 [get_ports $core_in]
set_input_delay {*}$core -min 0 [get_ports $core_in]
set_output_delay {*}$core -max 450 [get_ports $core_out]
set_output_delay {*}$core -min 0 [get_ports $core_out]
set_input_delay {*}$fabric -max 450 [get_ports $fabric_in]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_in]
set_output_delay {*}$fabric -max 450 [get_ports $fabric_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_out]

# WEST EDGE: RESETS
if {$shift} {
    set_input_delay {*}$core -max 450 [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$fabric -max 450 [get_ports hresetn]
    set_input_delay {*}$fabric -min 0 [get_ports hresetn]
} else {
    # Raw resets are asynchronous and reach only the reset synchronizers of
    # the top and of each slice, so each is bounded by one period of its own
    # clock and has no hold check.
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay -ignore_clock_latency $hclk_period -from [get_ports hresetn]
    set_false_path -hold -from [get_ports hresetn]
}

# CLOCK DOMAIN CROSSINGS
# Requests, acknowledges and the up flags enter two-flop synchronizers, and a
# held word is taken only after a synchronized handshake, so each crossing is
# bounded by one period of the capturing clock and its hold is not checked.
set core_captures [get_pins {u_core_regs.u_*_sync.first_stage*/D u_core_regs.slice_enable*/D}]
set fabric_captures [get_pins {u_ahb_slave.u_*_sync.first_stage*/D u_ahb_slave.copy_*/D}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to $core_captures
set_false_path -hold -from [get_clocks hclk] -to $core_captures
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk] -to $fabric_captures
set_false_path -hold -from [get_clocks clk] -to $fabric_captures

source [file join [file dirname [info script]] .. corners.tcl]

# SLICE TIMING VIEWS
lappend slow_libs {*}$::env(BLOCK_SLOW_LIBS)
lappend fast_libs {*}$::env(BLOCK_FAST_LIBS)

read_corners_stage 14_fill
set ::clock_tree_built 1

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_stage 15_final
write_verilog $results/15_final.v

# FINAL CHECKS
check_placement
drt::check_drc -output_file $results/15_final_drc.rpt
puts "Router violations: [count_violations $results/15_final_drc.rpt]"
puts "Antenna violations: [check_antennas -report_file $results/15_final_antenna.rpt]"

# FINAL TIMING
read_extracted_parasitics $results/15_final.spef
read_constraints
report_stage 15_final
report_checks -path_delay max -scenes func_slow -digits 1 -fields {slew cap} > $results/15_final_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -digits 1 -fields {slew cap} > $results/15_final_hold.rpt

# CLOCKS AT THE SLICES
# Latency and skew with the tree inside the slices as their views give it,
# and the arrival at each slice clock pin.
report_clock_latency -include_internal_latency -scenes {func_slow func_fast} -digits 1
report_clock_skew -setup -include_internal_latency -scenes func_slow -digits 1
report_clock_skew -hold -include_internal_latency -scenes func_fast -digits 1
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $slice_master"] -filter "name == clk"] {
  foreach scene {func_slow func_fast} {
    with_output_to_variable arrival [list report_arrival -scene $scene -digits 1 $pin]
    puts "Slice clock [get_full_name $pin] $scene: [string trim $arrival]"
  }
}

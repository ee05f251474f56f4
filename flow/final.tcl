source [file join [file dirname [info script]] corners.tcl]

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

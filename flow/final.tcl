source [file join [file dirname [info script]] corners.tcl]

read_corners_stage 13_fill
set ::clock_tree_built 1

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_stage 14_final
write_verilog $results/14_final.v

# FINAL CHECKS
check_placement
drt::check_drc -output_file $results/14_final_drc.rpt
puts "Router violations: [count_violations $results/14_final_drc.rpt]"
puts "Antenna violations: [check_antennas -report_file $results/14_final_antenna.rpt]"

# FINAL TIMING
read_extracted_parasitics $results/14_final.spef
read_constraints
report_stage 14_final
report_checks -path_delay max -scenes func_slow -digits 1 -fields {slew cap} > $results/14_final_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -digits 1 -fields {slew cap} > $results/14_final_hold.rpt

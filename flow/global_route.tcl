source [file join [file dirname [info script]] corners.tcl]

read_corners_stage 10_cts
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# GLOBAL ROUTE
# The slice routes up to M6, where its supply pins lie.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set congestion_report $results/11_global_route_congestion.rpt
global_route -congestion_report_file $congestion_report

# TIMING REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check is expected to find nothing. It still runs, so that a rule added to
# the LEF stops the flow here rather than in the sign-off run.
set antenna_violations [check_antennas -report_file $results/11_global_route_antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin 30
  set antenna_violations [check_antennas -report_file $results/11_global_route_antenna.rpt]
}
puts "Antenna violations: $antenna_violations"

estimate_parasitics -global_routing
report_stage 11_global_route
write_stage 11_global_route

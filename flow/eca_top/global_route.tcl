source [file join [file dirname [info script]] .. corners.tcl]

# SLICE TIMING VIEWS
lappend slow_libs {*}$::env(BLOCK_SLOW_LIBS)
lappend fast_libs {*}$::env(BLOCK_FAST_LIBS)

read_corners_stage 10_cts

# Settings of the layout tool's own, which the make include gives.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  eval $::env(LAYOUT_SETTINGS)
}

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# GLOBAL ROUTE
# Signals route up to M7, on the two thirds of its tracks that the NoC
# leaves, and M8 and M9 carry power alone. Over the slices M7 is the only
# free layer, so the stream crossings take it there.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set congestion_report $results/11_global_route_congestion.rpt
global_route -congestion_report_file $congestion_report

# TIMING REPAIR ON GLOBAL ROUTES
# The crossings, the clock trunk and its delay are held, so the repairs
# pass them by.
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement

# ANTENNAS
# The kit has no antenna rules, so the check should find nothing. A rule
# added to the technology LEF stops the flow here.
set antenna_violations [check_antennas -report_file $results/11_global_route_antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin 30
  set antenna_violations [check_antennas -report_file $results/11_global_route_antenna.rpt]
}
puts "Antenna violations: $antenna_violations"

estimate_parasitics -global_routing
report_stage 11_global_route
report_clock_latency -include_internal_latency -scenes {func_slow func_fast} -digits 1
report_clock_skew -setup -include_internal_latency -scenes func_slow -digits 1
report_clock_skew -hold -include_internal_latency -scenes func_fast -digits 1
write_stage 11_global_route

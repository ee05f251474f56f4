source [file join [file dirname [info script]] corners.tcl]

read_corners_stage 11_global_route
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_constraints

# DECAP
# Decap cells take every gap of four sites or more before routing, because
# those added later can break spacing to the wires. The row filler must fill
# every gap, so filler cells take the narrower ones and are taken out again
# until the fill stage. Each gap takes the threshold flavour of its
# neighbours.
set flavors {L R SL}
set decap_cells {}
foreach size {10 6 4 2 1} {
  foreach flavor $flavors {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavor
  }
}
set filler_cells {}
foreach flavor $flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement -prefix DECAP_ [concat $decap_cells $filler_cells]
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_cells} {
    odb::dbInst_destroy $inst
  } elseif {$master in $decap_cells} {
    incr decaps
  }
}
global_connect
puts "Decap cells: $decaps"

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $results/12_detail_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

puts "Router violations: [count_violations $drc_report]"
puts "Antenna violations: [check_antennas -report_file $results/12_detail_route_antenna.rpt]"

write_stage 12_detail_route

read_extracted_parasitics $results/12_detail_route.spef
report_stage 12_detail_route

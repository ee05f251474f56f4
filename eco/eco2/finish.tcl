source [file join [file dirname [info script]] .. .. flow corners.tcl]

# ECO DATABASE
# The rewired DEF with the routed nets spliced in, checked by the router
# against every wire of the layout. Fill is not touched, so the database
# stands in for the fill stage.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/13_eco.def

set drc_report $results/13_eco_drc.rpt
drt::check_drc -output_file $drc_report
set violations [count_violations $drc_report]
puts "Router violations: $violations"
if {$violations > 0} {
  error "ECO: $violations violations after routing, see $drc_report"
}
write_stage 14_fill

#!/usr/bin/env tclsh

set faults {}
set worst_setup {}
set worst_hold {}
set sources {}
puts [format "%-6s %-6s %10s %10s %10s %10s %11s" mode corner setup setup_tns hold hold_tns unannotated]
foreach file $argv {
  if {![file exists $file]} {
    lappend faults "no result $file"
    continue
  }
  # Mode, corner, setup slack and TNS, hold slack and TNS in ns, loaded nets
  # without parasitics, and where the views of both levels came from.
  set channel [open $file]
  lassign [split [string trim [read $channel]] "\t"] mode corner setup setup_tns hold hold_tns unannotated top_source slice_source
  close $channel
  puts [format "%-6s %-6s %10s %10s %10s %10s %11s" $mode $corner $setup $setup_tns $hold $hold_tns $unannotated]
  lappend sources "top from the $top_source, slice from the $slice_source"
  if {$setup < 0 || $setup_tns < 0} { lappend faults "setup $setup ns in $mode $corner" }
  if {$hold < 0 || $hold_tns < 0} { lappend faults "hold $hold ns in $mode $corner" }
  if {$unannotated > 0} { lappend faults "$unannotated nets without parasitics in $mode $corner" }
  if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} { set worst_setup [list $setup "$mode $corner"] }
  if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} { set worst_hold [list $hold "$mode $corner"] }
}

if {![llength $argv]} { lappend faults "no session" }
set figures "worst setup [lindex $worst_setup 0] ns ([lindex $worst_setup 1]), worst hold [lindex $worst_hold 0] ns ([lindex $worst_hold 1]), parasitics of the [join [lsort -unique $sources] {; }]"
if {[llength $faults]} {
  puts "Flat timing: FAIL, [join $faults {, }]; $figures"
  exit 1
}
puts "Flat timing: PASS, $figures"

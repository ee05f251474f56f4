#!/usr/bin/env tclsh

# Copies a routed DEF with the first upright M7 wire of a signal net moved
# sideways onto the nearest reserved NoC track. A via written at the end of
# that wire moves with it, and nothing else changes.
lassign $argv source_def edited_def
source [file join [file dirname [file normalize [info script]]] .. .. flow eca_top settings.tcl]

set input [open $source_def]
set output [open $edited_def w]
set section ""
set moved ""
while {[gets $input line] >= 0} {
  if {[regexp "^TRACKS X (\\d+) DO \\d+ STEP (\\d+) LAYER $noc_layer " $line -> origin step]} {
    set track_origin $origin
    set track_step $step
  }
  if {[regexp {^(NETS|END NETS)} $line -> section]} {}
  if {$section eq "NETS" && $moved eq ""} {
    if {[regexp "^(.*\\s$noc_layer \\( )(\\d+)( \\d+ \\) \\( \\* \\d+ \\).*)$" $line -> head x tail]} {
      set track [expr {($x - $track_origin) / $track_step}]
      set shift [expr {($track - $noc_track_phase) % $noc_track_step}]
      set new_x [expr {$x - $shift * $track_step}]
      set line "$head$new_x$tail"
      set moved "wire at x = $x moved to x = $new_x, track [expr {$track - $shift}]"
    } elseif {[regexp {^\s*- (\S+)} $line -> net]} {
      set current_net $net
    }
  }
  puts $output $line
}
close $input
close $output

if {$moved eq ""} {
  puts stderr "no upright $noc_layer wire in the nets of $source_def"
  exit 1
}
puts "$current_net: $moved"

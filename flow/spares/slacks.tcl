source [file join [file dirname [info script]] .. corners.tcl]

# Worst slacks of a stage on the parasitics of sign-off's extraction, in ps,
# for each mode at both corners.
if {[info exists ::env(BLOCK_SLOW_LIBS)]} {
  lappend slow_libs {*}$::env(BLOCK_SLOW_LIBS)
  lappend fast_libs {*}$::env(BLOCK_FAST_LIBS)
}
read_corners_stage $::env(SLACK_STAGE)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraints

set report [open $::env(SLACK_REPORT) w]
puts $report "scene setup_ps hold_ps"
foreach scene {func_slow shift_slow func_fast shift_fast} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
  puts $report [format "%s %.1f %.1f" $scene $setup $hold]
}

# Slacks at named pins, where a change asks for them.
if {[info exists ::env(SLACK_PINS)]} {
  foreach name $::env(SLACK_PINS) {
    foreach scene {func_slow shift_slow func_fast shift_fast} {
      set slacks {}
      foreach kind {max min} {
        set ends [find_timing_paths -to [get_pins $name] -scenes $scene -path_delay $kind]
        lappend slacks [expr {[llength $ends] ? [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] : "none"}]
      }
      puts $report "$name@$scene [join $slacks]"
    }
  }
}
close $report

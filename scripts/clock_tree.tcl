set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/platform.tcl

set level  $::env(CLOCK_LEVEL)
set layout $::env(CLOCK_LAYOUT_DIR)
set limit  $::env(CLOCK_SKEW_LIMIT_PS)

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library [concat $slow_libs $macro_libs] {
  read_liberty $library
}
if {$level eq "eca_top"} {
  read_lef $::env(SLICE_LEF)
  read_liberty $::env(SLICE_SLOW_LIB)
}
read_def $layout/15_final.def
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $layout/15_final.spef
set_propagated_clock [all_clocks]

# INSERTION DELAY AND SKEW
# Arrival of the core clock at every register clock pin of this level, at
# the slow corner. Pins of hardened blocks and SRAMs are left out, as the
# sign-off clock figures leave them out, and so are clock gates, which sit
# higher in the tree than the flops behind them.
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || $cell eq "eca_slice" || [string match fakeram* $cell]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  puts "clock tree $level: FAIL, no register clock pin has an arrival"
  exit 1
}
set arrivals [lsort -real $arrivals]
set earliest [lindex $arrivals 0]
set latest   [lindex $arrivals end]
set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set skew     [expr {$latest - $earliest}]
set verdict  [expr {$skew <= $limit ? "PASS" : "FAIL"}]
puts [format "clock tree %s: %s, %d register clock pins, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps (at most %s)" \
  $level $verdict [llength $arrivals] $earliest $latest $mean $skew $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

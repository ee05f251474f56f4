source [file join [file dirname [info script]] .. flow platform.tcl]
source [file join [file dirname [info script]] sta_libraries.tcl]
suppress_msg 1212 198

set level $::env(CLASS_LEVEL)
set corner $::env(CLASS_CORNER)
set netlist $::env(CLASS_NETLIST)
set spef $::env(CLASS_SPEF)
set out_dir $::env(CLASS_DIR)
set inputs [list $netlist $spef $::env(SDC_FILE)]
if {[info exists ::env(SLICE_LIB)]} {
  lappend inputs $::env(SLICE_LIB)
}
foreach file $inputs {
  if {![file exists $file]} { error "no file $file" }
}

# LIBRARIES
set libraries [concat [corner_libs $corner] $macro_libs]
if {[info exists ::env(SLICE_LIB)]} {
  lappend libraries $::env(SLICE_LIB)
}
read_timing_libraries $libraries $out_dir/liberty

# DESIGN
read_verilog $netlist
link_design $level
read_spef $spef

set unannotated [unannotated_loaded_nets]
if {$unannotated > 0} {
  error "$unannotated loaded nets without parasitics"
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ENDPOINT CLASSES
# Setup at the slow corner, hold at the fast one. A path that starts or ends
# at a slice pin is a crossing, scan ports come before other ports, and a
# path between registers counts under the unit of its endpoint.
set check [expr {$corner eq "FF" ? "min" : "max"}]
set macros {fakeram_256x64}
set blocks {eca_slice}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    if {[string match scan_* [get_full_name $pin]]} { return scan }
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {$master in $::blocks} { return block }
  if {$master in $::macros} { return sram }
  if {[string match ICG* $master]} { return gate }
  return register
}

proc unit_of {pin} {
  set name [get_full_name [$pin instance]]
  set parts [split $name .]
  if {[llength $parts] > 1} { return [lindex $parts 0] }
  return (top)
}

# Endpoints up to CLASS_SLACK_MAX_PS are listed, so that a class that passes
# still shows its worst slack, and only negative slack counts as failing.
# The libraries set the time unit to ps.
set slack_max_ps 0
if {[info exists ::env(CLASS_SLACK_MAX_PS)]} { set slack_max_ps $::env(CLASS_SLACK_MAX_PS) }
set ends [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $slack_max_ps]
set rows {}
set channel [open $out_dir/${level}_${corner}_endpoints.tsv w]
foreach end $ends {
  set slack [expr {[$end slack] * 1e12}]
  set to [$end pin]
  set from [get_property $end startpoint]
  set to_kind [pin_kind $to]
  set from_kind [pin_kind $from]
  if {$check eq "min"} {
    set class "hold at FF"
  } elseif {"scan" in [list $from_kind $to_kind]} {
    set class "scan port in func"
  } elseif {"block" in [list $from_kind $to_kind]} {
    set class "top-slice crossing"
  } elseif {$to_kind eq "gate" || [$end is_gated_clock]} {
    set class "clock-gate enable"
  } elseif {"sram" in [list $from_kind $to_kind]} {
    set class "SRAM pin"
  } elseif {$from_kind eq "port"} {
    set class "port to register"
  } elseif {$to_kind eq "port"} {
    set class "register to port"
  } else {
    set class "register to register, [unit_of $to]"
  }
  puts $channel [join [list $class [format %.1f $slack] [get_full_name $from] [get_full_name $to]] \t]
  if {![dict exists $rows $class]} { dict set rows $class {0 0 {}} }
  lassign [dict get $rows $class] listed failing worst
  incr listed
  incr failing [expr {$slack < 0}]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
  dict set rows $class [list $listed $failing $worst]
}
close $channel

set channel [open $out_dir/${level}_${corner}_classes.tsv w]
set ordered [lsort -real -index 1 [lmap {class figures} $rows { list $class [lindex $figures 2] }]]
foreach row $ordered {
  set class [lindex $row 0]
  lassign [dict get $rows $class] listed failing worst
  puts $channel [join [list $level $corner $class $listed $failing [format %.1f $worst]] \t]
  puts [format "%-10s %-3s %-40s %6d %6d %8.1f" $level $corner $class $listed $failing $worst]
}
close $channel
set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
puts [format "%s %s worst %s slack %.1f ps, %d endpoints listed up to %s ps" $level $corner \
  [expr {$check eq "max" ? "setup" : "hold"}] $worst [llength $ends] $slack_max_ps]

source [file join [file dirname [info script]] .. flow platform.tcl]
source [file join [file dirname [info script]] sta_libraries.tcl]
suppress_msg 1212 198

set level $::env(MARGIN_LEVEL)
set layout_dir $::env(MARGIN_LAYOUT_DIR)
set signoff_dir $::env(MARGIN_SIGNOFF_DIR)
set out_dir $::env(MARGIN_DIR)
set netlist $layout_dir/15_final.v
set spef $signoff_dir/parasitics/SS.spef
set signoff_report $signoff_dir/report.json
set signoff_paths $signoff_dir/timing/func/SS/setup.rpt
set inputs [list $netlist $spef $signoff_report $signoff_paths $::env(REACH_TABLE) $::env(SDC_FILE)]
if {[info exists ::env(SLICE_SLOW_LIB)]} {
  lappend inputs $::env(SLICE_SLOW_LIB)
}
foreach file $inputs {
  if {![file exists $file]} { error "no file $file" }
}

# CONNECTION COSTS
# The x2 driver with a wire into and out of the spare is the plan's case,
# and the x1 driver the worst row, so each level gets both at 30 and 20 um.
set channel [open $::env(REACH_TABLE)]
set header [split [string trim [gets $channel]]]
set costs {}
while {[gets $channel line] >= 0} {
  set fields [split [string trim $line]]
  lassign $fields row_level driver spare wires
  if {$row_level ne $level || $spare ne "NAND2x1" || $wires != 2} continue
  foreach length {30 20} {
    set column [lsearch -exact $header ${length}um]
    if {$column < 0} { error "no ${length}um column in $::env(REACH_TABLE)" }
    dict set costs $driver $length [lindex $fields $column]
  }
}
close $channel
foreach driver {INVx2 INVx1} {
  if {![dict exists $costs $driver]} { error "no $level $driver NAND2x1 2 row in $::env(REACH_TABLE)" }
}
puts "Costs at $level: [dict get $costs INVx2 30] ps (30 um), [dict get $costs INVx2 20] ps (20 um), worst row [dict get $costs INVx1 30] ps (30 um)"

# LIBRARIES
set libraries [concat [corner_libs SS] $macro_libs]
if {[info exists ::env(SLICE_SLOW_LIB)]} {
  lappend libraries $::env(SLICE_SLOW_LIB)
}
read_timing_libraries $libraries $out_dir/liberty

# DESIGN
read_verilog $netlist
link_design $level
read_spef $spef

# Every loaded net must carry the extracted parasitics, or the SPEF is not
# this netlist's.
set unannotated [unannotated_loaded_nets]
puts "Nets with loads and no parasitics: $unannotated"

# CONSTRAINTS
# The functional mode as sign-off reads it: the test controls held at 0 and
# the port budgets from the built tree's mean clock arrival.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ENDPOINTS
# One path end for each endpoint and group. An endpoint bounded by a
# set_max_delay ends in the path delay group as well as in its clock's.
set macros {fakeram_256x64 eca_slice}
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set endpoints {}
set clock_worst {}
foreach end $ends {
  set pin [$end pin]
  set clock [$end target_clk]
  if {$clock eq "NULL"} continue
  set clock [get_name $clock]
  set slack [expr {[$end slack] * 1e12}]
  if {![$end is_path_delay]} {
    if {![dict exists $clock_worst $clock] || $slack < [dict get $clock_worst $clock]} {
      dict set clock_worst $clock $slack
    }
  }
  set name [get_full_name $pin]
  if {[dict exists $endpoints $name]} {
    lassign [dict get $endpoints $name] - - known
    if {$known <= $slack} continue
  }
  if {[$pin is_top_level_port]} {
    set class port
  } elseif {[get_property [$pin instance] ref_name] in $macros} {
    set class macro
  } elseif {[$end is_gated_clock] || [string match ICG* [get_property [$pin instance] ref_name]]} {
    set class gate
  } elseif {[get_property $pin lib_pin_name] eq "SI"} {
    set class scan
  } else {
    set class register
  }
  dict set endpoints $name [list $clock $class $slack]
}

# SHARES
set classes {register macro scan gate port}
set rows {}
set group_slacks {}
dict for {name endpoint} $endpoints {
  lassign $endpoint clock class slack
  set key [list $clock $class]
  if {![dict exists $rows $key]} {
    dict set rows $key {0 0 0 0 0 {}}
  }
  lassign [dict get $rows $key] count over30 over20 worst_over30 worst_over20 worst
  incr count
  incr over30 [expr {$slack > [dict get $costs INVx2 30]}]
  incr over20 [expr {$slack > [dict get $costs INVx2 20]}]
  incr worst_over30 [expr {$slack > [dict get $costs INVx1 30]}]
  incr worst_over20 [expr {$slack > [dict get $costs INVx1 20]}]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
  dict set rows $key [list $count $over30 $over20 $worst_over30 $worst_over20 $worst]

  # Groups by name with indices and synthesis suffix dropped
  if {$class in {register macro}} {
    regsub {\$_.*$} $name {} group
    regsub -all {\[[0-9]+\]} $group {[*]} group
    set key [list $clock $class $group]
    if {![dict exists $group_slacks $key]} { dict set group_slacks $key {0 0 {}} }
    lassign [dict get $group_slacks $key] members short group_worst
    incr members
    incr short [expr {$slack <= [dict get $costs INVx2 30]}]
    if {$group_worst eq "" || $slack < $group_worst} { set group_worst $slack }
    dict set group_slacks $key [list $members $short $group_worst]
  }
}

set channel [open $out_dir/$level.tsv w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach class $classes {
    if {![dict exists $rows [list $clock $class]]} continue
    lassign [dict get $rows [list $clock $class]] count over30 over20 worst_over30 worst_over20 worst
    puts $channel [join [list $level $clock $class $count $over30 $over20 $worst_over30 $worst_over20 \
      [format %.1f $worst] [dict get $costs INVx2 30] [dict get $costs INVx2 20] [dict get $costs INVx1 30] [dict get $costs INVx1 20]] \t]
  }
}
close $channel

# Groups with an endpoint whose slack a spare at 30 um would use up
set channel [open $out_dir/${level}_groups.tsv w]
set listed [lsort -real -index 4 [lmap {key figures} $group_slacks {
  lassign $figures members short group_worst
  if {!$short} continue
  list {*}$key $members $group_worst $short
}]]
foreach group $listed {
  lassign $group clock class name members group_worst short
  puts $channel [join [list $level $clock $class $name $members $short [format %.1f $group_worst]] \t]
}
close $channel

# SIGN-OFF AGREEMENT
# The level's worst setup slack of the functional mode at SS from the
# sign-off report, and each clock's from its path group in the report of
# paths.
set channel [open $signoff_report]
set report [read $channel]
close $channel
if {![regexp {"setup_slack_func_SS_ns":\s*(-?[0-9.eE+-]+)} $report -> signoff_worst]} {
  error "no setup_slack_func_SS_ns in $signoff_report"
}
set signoff_clocks {}
set channel [open $signoff_paths]
while {[gets $channel line] >= 0} {
  if {[regexp {^Path Group: (\S+)$} $line -> group]} continue
  if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack] && [info exists group]} {
    set slack [expr {$slack * 1000}]
    if {![dict exists $signoff_clocks $group] || $slack < [dict get $signoff_clocks $group]} {
      dict set signoff_clocks $group $slack
    }
  }
}
close $channel

set level_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set channel [open $out_dir/${level}_check.tsv w]
puts $channel [join [list $level all [format %.3f $level_worst] [format %.3f [expr {$signoff_worst * 1000}]]] \t]
dict for {clock worst} $clock_worst {
  set signoff_clock_worst NA
  if {[dict exists $signoff_clocks $clock]} {
    set signoff_clock_worst [format %.3f [dict get $signoff_clocks $clock]]
  }
  puts $channel [join [list $level $clock [format %.3f $worst] $signoff_clock_worst] \t]
}
close $channel
puts "Worst setup slack of $level: [format %.1f $level_worst] ps, sign-off [format %.1f [expr {$signoff_worst * 1000}]] ps"
if {$unannotated > 0} {
  error "$unannotated loaded nets without parasitics"
}

source [file join [file dirname [info script]] corners.tcl]

# ECO ON THE ROUTED DATABASE
# Repairs what the routed database still misses at SS and FF in both modes,
# then legalizes and reroutes only what changed. A clean database passes
# through unchanged.
if {[info exists ::env(BLOCK_SLOW_LIBS)]} {
  lappend slow_libs {*}$::env(BLOCK_SLOW_LIBS)
  lappend fast_libs {*}$::env(BLOCK_FAST_LIBS)
}
set setup_margin 0          ;# ps, over the constraints' uncertainty
set hold_margin  0
if {[info exists eco_hold_margin]} {
  set hold_margin $eco_hold_margin
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

read_corners_stage 12_detail_route
set ::clock_tree_built 1
read_spef $results/12_detail_route.spef
read_constraints
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  eval $::env(LAYOUT_SETTINGS)
}
set block [ord::get_db_block]

# Worst slack of each scene in ps, and the count of slew, capacitance and
# fanout misses.
proc violations {} {
  set found {}
  foreach scene {func_slow shift_slow} {
    dict set found $scene.setup [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] max]}]]
  }
  foreach scene {func_fast shift_fast} {
    dict set found $scene.hold [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]]
  }
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout [sta::max_fanout_violation_count]
  return $found
}

proc needs_repair {found} {
  dict for {key value} $found {
    if {[string match *.setup $key] && $value < $::setup_margin} { return 1 }
    if {[string match *.hold $key] && $value < $::hold_margin} { return 1 }
    if {$key in {slew capacitance fanout} && $value > 0} { return 1 }
  }
  return 0
}

# SLICE CLOCK ON THE ROUTED TOP
# Where the level asks for it (slice_clock_alignment), the delay cells that
# the clock-tree stage put in front of the top's register tree are weighed
# again on the routed wires, whose trunk and tree delays differ from the
# global routes by tens of ps. Taking one cell out moves the top's registers,
# and with them the port budgets' reference, earlier by its delay. That
# helps the stream inputs into the slices and costs their outputs as much,
# so the cells that bring the worst of each closest to the other come out.
set realigned_nets {}
if {[info exists slice_clock_alignment] && $slice_clock_alignment} {
  proc crossing_slack {from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay max -scenes func_slow]
    if {![llength $ends]} { error "no path from [llength $from] pins to [llength $to] pins" }
    return [expr {1e12 * [[lindex $ends 0] slack]}]
  }
  set slice_cells [get_cells -filter "ref_name == $slice_master" *]
  set into [crossing_slack [get_ports -filter "direction == input" {sec_* old_* chk_* pdl_*}] \
    [get_pins -of_objects $slice_cells -filter "direction == input"]]
  set out_of [crossing_slack [get_pins -of_objects $slice_cells -filter "direction == output"] \
    [get_ports -filter "direction == output" {sec_* old_* chk_* pdl_*}]]

  # The register tree's delay cells, from the trunk towards the registers.
  set chain {}
  set net [[[$block findInst clock_trunk_registers] findITerm Y] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }

  set steps [lmap cell $chain {
    expr {[get_property [get_pins [$cell getName]/Y] arrival_max_rise] - [get_property [get_pins [$cell getName]/A] arrival_max_rise]}
  }]
  set step [expr {[llength $steps] ? [tcl::mathop::+ {*}$steps] / [llength $steps] : 0.0}]
  set count [expr {$step > 0 ? min([llength $chain], max(0, round(($out_of - $into) / (2 * $step)))) : 0}]
  puts [format "Slice clock: worst input into a slice %.1f ps, output %.1f ps; %d of %d delay cells of %.1f ps come out" \
    $into $out_of $count [llength $chain] $step]

  # Each cell's loads go to its input net, and that net is routed again.
  foreach cell [lrange $chain end-[expr {$count - 1}] end] {
    if {!$count} break
    set output_net [[$cell findITerm Y] getNet]
    set input_net [[$cell findITerm A] getNet]
    foreach object [list $cell $output_net $input_net] {
      $object setDoNotTouch 0
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    if {$input_net ni $realigned_nets} {
      lappend realigned_nets $input_net
    }
  }
  foreach net $realigned_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setDoNotTouch 1
  }
}

# BEFORE
set before [violations]
puts "ECO before: $before"
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set wired_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}

# A clean database is written back as it was read. The repairs are not run
# on it, because they pad endpoints that meet hold narrowly and take wires
# off nets that they then leave unchanged.
if {![needs_repair $before] && ![llength $realigned_nets]} {
  write_stage 13_eco
  file copy -force $results/12_detail_route.spef $results/13_eco.spef
  set report [open $results/13_eco_changes.rpt w]
  puts $report "before: $before"
  puts $report "no change"
  close $report
  puts "ECO: no miss at SS or FF in either mode, database unchanged"
  report_stage 13_eco
  report_checks -path_delay max -scenes {func_slow shift_slow} -digits 1 > $results/13_eco_setup.rpt
  report_checks -path_delay min -scenes {func_fast shift_fast} -digits 1 > $results/13_eco_hold.rpt
  exit
}

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# CHANGED CELLS
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
    lappend resized $inst
  }
}
set removed [expr {[dict size $cells_before] + [llength $added] - [llength [$block getInsts]]}]

# LEGALIZATION
# Only new and resized cells may move. Every other cell is locked for the
# placer and gets its own status back afterwards.
set moved {}
if {[llength $added] || [llength $resized] || $removed} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && $inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $resized {
    set old [dict get $cells_before [$inst getName]]
    if {[$inst getLocation] ne [lindex $old 1]} {
      lappend moved $inst
    }
  }
}

# REROUTE
# The wires of every net on a changed cell are taken out, and the router
# lays only those again, with the nets whose wires the repairs took off.
set nets {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [dict exists $wired_before [$net getName]] && $net ni $nets} {
    lappend nets $net
  }
}
foreach net $realigned_nets {
  if {$net ni $nets} {
    lappend nets $net
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

if {[llength $nets]} {
  global_connect
  lassign [split $signal_layers -] bottom_layer top_layer
  set drc_report $results/13_eco_drc.rpt
  detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
  puts "Router violations: [count_violations $drc_report]"
  puts "Antenna violations: [check_antennas -report_file $results/13_eco_antenna.rpt]"
}

# CHANGE REPORT
set report [open $results/13_eco_changes.rpt w]
puts $report "before: $before"
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $report "resized [$inst getName] [lindex [dict get $cells_before [$inst getName]] 0] -> [[$inst getMaster] getName]"
}
foreach inst $moved {
  puts $report "moved [$inst getName]"
}
foreach net $nets {
  puts $report "rerouted [$net getName]"
}
close $report

write_stage 13_eco
if {[llength $nets]} {
  read_extracted_parasitics $results/13_eco.spef
} else {
  file copy -force $results/12_detail_route.spef $results/13_eco.spef
}
read_constraints
set after [violations]
puts "ECO after: $after"
puts "ECO: [llength $added] cells added, [llength $resized] resized, $removed removed,\
      [llength $moved] resized cells moved, [llength $nets] nets rerouted"

# TIMING AT SIGN-OFF CORNERS
report_stage 13_eco
report_checks -path_delay max -scenes {func_slow shift_slow} -digits 1 > $results/13_eco_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -digits 1 > $results/13_eco_hold.rpt

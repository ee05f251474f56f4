source [file join [file dirname [info script]] .. .. flow corners.tcl]

# SATURATING ERROR COUNTERS ON THE RELEASED TOP
# CRC_ERRORS and FRAMING_ERRORS of each slice stop at all ones. The adders
# stay as they are. A saturate signal, decoded from the count and the
# addend at the flop outputs, is ORed into every bit of the sum at the flop
# input. It settles well ahead of the adder's carry, so the sum paths gain
# one OR gate only. No register, scan connection or clock cell changes.
lappend slow_libs {*}$::env(BLOCK_SLOW_LIBS)
lappend fast_libs {*}$::env(BLOCK_FAST_LIBS)

read_corners_stage start
set ::clock_tree_built 1
read_spef $results/start.spef
read_constraints
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  eval $::env(LAYOUT_SETTINGS)
}
set block [ord::get_db_block]

# Worst slack of each scene in ps.
proc worst_slacks {} {
  set found {}
  foreach scene {func_slow shift_slow func_fast shift_fast} {
    foreach kind {max min} {
      dict set found $scene.$kind [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $kind]}]]
    }
  }
  return $found
}

# BEFORE
set before [worst_slacks]
puts "ECO before: $before"
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# NETLIST EDITS
# The global router follows every edit from here on.
global_route -start_incremental
set added {}
set changed_nets {}

proc flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  return $inst
}

proc output_net {name} {
  return [[[flop $name] findITerm QN] getNet]
}

proc note_net {net} {
  if {$net ni $::changed_nets} {
    lappend ::changed_nets $net
  }
}

proc add_cell {name master connections} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict for {pin net} $connections {
    [$cell findITerm $pin] connect $net
    note_net $net
  }
  lappend ::added $cell
  return $cell
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

# Each flop of a counter takes sum OR saturate. Its data pin moves to a new
# net behind the OR gate, and the sum net keeps its other loads. The OR
# gates are low-threshold and start at their flops, because the top bits
# of the sums arrive with 40 to 90 ps to spare. Four buffers share the 32
# gates.
set hold_gates {}
set resized {}

# The gate that drives a top bit of the sum takes its low-threshold
# variant, which has the same footprint and pins, to win back part of the
# OR gate's delay.
proc faster_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL faster] && [$::db findMaster $faster] ne "NULL"} {
        $inst swapMaster [$::db findMaster $faster]
        lappend ::resized "[$inst getName] $master -> $faster"
      }
    }
  }
}

proc saturate_bits {prefix flops saturate} {
  for {set group 0} {$group < 4} {incr group} {
    set branch [new_net ${prefix}_saturate_branch$group]
    add_cell ${prefix}_saturate_buffer$group BUFx4_ASAP7_75t_R [dict create A $saturate Y $branch]
    for {set bit [expr {8 * $group}]} {$bit < 8 * $group + 8} {incr bit} {
      set data [[flop [lindex $flops $bit]] findITerm D]
      set sum [$data getNet]
      set held [new_net ${prefix}_held$bit]
      $data disconnect
      $data connect $held
      note_net $sum
      set gate [add_cell ${prefix}_hold$bit OR2x2_ASAP7_75t_SL [dict create A $sum B $branch Y $held]]
      dict set ::hold_gates $gate [flop [lindex $flops $bit]]
      if {$bit >= 24} {
        faster_driver $sum
      }
    }
  }
}

# One OR4 for every four inverted bits, low where all four bits are one.
proc ones_groups {prefix bits_n} {
  set groups {}
  for {set low 0} {$low < [llength $bits_n]} {incr low 4} {
    set net [new_net ${prefix}_ones[llength $groups]_n]
    lassign [lrange $bits_n $low $low+3] a b c d
    add_cell ${prefix}_ones[llength $groups] OR4x1$::flavor [dict create A $a B $b C $c D $d Y $net]
    lappend groups $net
  }
  return $groups
}

set db [ord::get_db]
set flavor _ASAP7_75t_R

# The saturate signals are held low in reset, so that the reset still
# clears the counters.
set reset [new_net eco1_core_reset]
add_cell eco1_reset INVx2$flavor [dict create A [output_net {u_core_regs.reset$_DFF_P_}] Y $reset]

for {set s 0} {$s < 4} {incr s} {
  set counter "u_core_regs.g_slice\[$s\]"

  # CRC_ERRORS
  # The count passes all ones where bits 31:4 are all ones and bits 3:0 plus
  # the failed sectors carry out. The flops' QN outputs give the inverse of
  # each bit, so the carry chain runs inverted.
  set crc_flops {}
  set crc {}
  set failed {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend crc_flops "$counter.crc_errors\[$bit\]\$_DFF_P_"
    lappend crc [output_net [lindex $crc_flops end]]
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend failed [output_net "u_core_regs.failed_sectors\[$s\]\[$bit\]\$_DFF_P_"]
  }
  set prefix eco1_crc$s
  set group_n [ones_groups $prefix [lrange $crc 4 end]]
  set carry_n [new_net ${prefix}_carry1_n]
  add_cell ${prefix}_carry1 OR2x2$flavor [dict create A [lindex $crc 0] B [lindex $failed 0] Y $carry_n]
  for {set bit 1} {$bit < 4} {incr bit} {
    set net [new_net ${prefix}_carry[expr {$bit + 1}]_n]
    add_cell ${prefix}_carry[expr {$bit + 1}] MAJx2$flavor [dict create \
      A [lindex $crc $bit] B [lindex $failed $bit] C $carry_n Y $net]
    set carry_n $net
  }
  set high_n [new_net ${prefix}_high_n]
  add_cell ${prefix}_high OR4x1$flavor [dict create \
    A [lindex $group_n 0] B [lindex $group_n 1] C [lindex $group_n 2] D [lindex $group_n 3] Y $high_n]
  set low_n [new_net ${prefix}_low_n]
  add_cell ${prefix}_low OR4x1$flavor [dict create \
    A [lindex $group_n 4] B [lindex $group_n 5] C [lindex $group_n 6] D $carry_n Y $low_n]
  set saturate [new_net ${prefix}_saturate_on]
  add_cell ${prefix}_saturate NOR3x1$flavor [dict create A $high_n B $low_n C $reset Y $saturate]
  saturate_bits $prefix $crc_flops $saturate

  # FRAMING_ERRORS
  # The count passes all ones where every bit is one and the flag is set.
  set framing_flops {}
  set framing {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend framing_flops "$counter.framing_errors\[$bit\]\$_DFF_P_"
    lappend framing [output_net [lindex $framing_flops end]]
  }
  set flag_n [output_net "u_core_regs.framing_q\[$s\]\$_DFF_P_"]
  set prefix eco1_framing$s
  set group_n [ones_groups $prefix $framing]
  set high_n [new_net ${prefix}_high_n]
  add_cell ${prefix}_high OR4x1$flavor [dict create \
    A [lindex $group_n 0] B [lindex $group_n 1] C [lindex $group_n 2] D [lindex $group_n 3] Y $high_n]
  set low_n [new_net ${prefix}_low_n]
  add_cell ${prefix}_low OR4x1$flavor [dict create \
    A [lindex $group_n 4] B [lindex $group_n 5] C [lindex $group_n 6] D [lindex $group_n 7] Y $low_n]
  set blocked [new_net ${prefix}_idle]
  add_cell ${prefix}_blocked OR2x2$flavor [dict create A $flag_n B $reset Y $blocked]
  set saturate [new_net ${prefix}_saturate_on]
  add_cell ${prefix}_saturate NOR3x1$flavor [dict create A $high_n B $low_n C $blocked Y $saturate]
  saturate_bits $prefix $framing_flops $saturate
}
puts "ECO: [llength $added] cells added, [llength $changed_nets] nets changed"

# PLACEMENT
# Decap and filler cells hold every free site, so they are taken out. Each
# new cell starts at the centre of the cells on its nets and is legalized
# with every other cell locked. Decaps and fillers that the new cells leave
# free are put back as they were, and the fill stage closes the gaps.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# Cells that read only other new cells follow them, so the cells are
# started in passes.
set waiting $added
set located {}
while {[llength $waiting]} {
  set next {}
  foreach cell $waiting {
    set x 0
    set y 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $cell && ($inst ni $added || $inst in $located)} {
          set box [$inst getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend next $cell
      continue
    }
    if {[dict exists $hold_gates $cell]} {
      $cell setLocation {*}[[dict get $hold_gates $cell] getLocation]
      $cell setPlacementStatus PLACED
      lappend located $cell
      continue
    }
    $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
    $cell setPlacementStatus PLACED
    lappend located $cell
  }
  if {[llength $next] == [llength $waiting]} {
    error "ECO: [llength $next] cells have no placed neighbour"
  }
  set waiting $next
}

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set restored 0
set taken {}
foreach filler $fillers {
  lassign $filler name master location orient
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  $cell setOrient $orient
  $cell setLocation {*}$location
  set box [$cell getBBox]
  set free 1
  foreach new $added {
    set other [$new getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set free 0
      break
    }
  }
  if {$free} {
    $cell setPlacementStatus PLACED
    incr restored
  } else {
    odb::dbInst_destroy $cell
    lappend taken $name
  }
}
global_connect
check_placement
puts "ECO: $restored decap and filler cells put back, [llength $taken] taken by new cells"

# MOVED CELLS
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getLocation] ne [lindex [dict get $cells_before $name] 1]} {
    lappend moved $name
  }
}

# REROUTE
# The changed nets lose their wires, and the router lays only those again.
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

global_connect
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $results/13_eco_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1
set violations [count_violations $drc_report]
puts "Router violations: $violations"

write_stage 13_eco
read_extracted_parasitics $results/13_eco.spef
read_constraints
set after [worst_slacks]
puts "ECO after: $after"

# CHANGE REPORT
set report [open $results/13_eco_changes.rpt w]
puts $report "scene.check before_ps after_ps"
dict for {key value} $before {
  puts $report "$key $value [dict get $after $key]"
}
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $taken] (decap and filler cells)"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "nets_rerouted [llength $changed_nets]"
puts $report "router_violations $violations"
foreach cell $added {
  puts $report "added [$cell getName] [[$cell getMaster] getName] [$cell getLocation]"
}
foreach name $taken {
  puts $report "removed $name"
}
foreach line $resized {
  puts $report "resized $line"
}
foreach name $moved {
  puts $report "moved $name"
}
foreach net $changed_nets {
  puts $report "rerouted [$net getName]"
}
close $report

report_stage 13_eco
report_checks -path_delay max -scenes {func_slow shift_slow} -digits 1 > $results/13_eco_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -digits 1 > $results/13_eco_hold.rpt

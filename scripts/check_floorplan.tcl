set placed_def    $::env(CHECK_DEF)
set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
source flow/platform.tcl
source flow/eca_slice/settings.tcl

# TARGETS
set target_utilization  0.52
set utilization_slack   0.01
set placed_ceiling      0.70    ;# routability, after scan, buffers and taps
set target_halo         2.0
set target_channel      6.0
set target_macros       8
set target_chains       24
set target_chain_length 500
set target_top_layer    M6

set failures 0
proc check {passed message} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] $message"
  if {!$passed} {
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc rect_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_of {inst} {
  return [rect_of [$inst getBBox]]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# KEEP-OUT GEOMETRY
# The pin edge of an SRAM is its west edge in R0 and its east edge when
# mirrored. A channel is the space between a pin edge and the nearest macro
# that it faces, where that is closer than the cluster distance; wider gaps
# are placement area.
set cluster_distance 10.0

proc srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
  }
  return none
}

# Each SRAM with the nearest macro that its pin edge faces, and the gap.
proc facing {} {
  set found {}
  foreach inst [srams] {
    lassign [box_of $inst] left bottom right top
    set side [pin_side $inst]
    set nearest {}
    foreach other [srams] {
      if {$other eq $inst} continue
      lassign [box_of $other] other_left other_bottom other_right other_top
      set low  [expr {max($bottom, $other_bottom)}]
      set high [expr {min($top, $other_top)}]
      if {$high <= $low} continue
      if {$side eq "east" && $other_left >= $right} {
        set gap [list $right $low $other_left $high]
      } elseif {$side eq "west" && $other_right <= $left} {
        set gap [list $other_right $low $left $high]
      } else {
        continue
      }
      set width [expr {[lindex $gap 2] - [lindex $gap 0]}]
      if {$nearest eq "" || $width < [lindex $nearest 2]} {
        set nearest [list $inst $other $width $gap]
      }
    }
    if {$nearest ne ""} {
      lappend found $nearest
    }
  }
  return $found
}

proc channels {} {
  set found {}
  foreach pair [facing] {
    if {[lindex $pair 2] < $::cluster_distance} {
      lappend found [lindex $pair 3]
    }
  }
  return $found
}

# Area of a union of boxes, by cutting the plane at every box edge.
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box left bottom right top
    lappend xs $left $right
    lappend ys $bottom $top
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box left bottom right top
        if {$left <= $x0 && $right >= $x1 && $bottom <= $y0 && $top >= $y1} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

proc placeable_area {} {
  lassign [rect_of [[ord::get_db_block] getCoreArea]] core_left core_bottom core_right core_top
  set keepouts {}
  foreach inst [srams] {
    lassign [box_of $inst] left bottom right top
    lappend keepouts [list \
      [expr {max($core_left,   $left   - $::target_halo)}] [expr {max($core_bottom, $bottom - $::target_halo)}] \
      [expr {min($core_right,  $right  + $::target_halo)}] [expr {min($core_top,    $top    + $::target_halo)}]]
  }
  lappend keepouts {*}[channels]
  set core [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  return [expr {$core - [union_area $keepouts]}]
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# SETTINGS
check [expr {$utilization == $target_utilization}] "utilization setting $utilization is $target_utilization"
check [expr {$macro_halo >= $target_halo}] "macro halo setting $macro_halo um is at least $target_halo um"
check [expr {$macro_channel >= $target_channel}] "channel setting $macro_channel um is at least $target_channel um"
check [expr {[lindex [split $signal_layers -] end] eq $target_top_layer}] "signal layers $signal_layers end at $target_top_layer"
check [expr {[lindex [split $clock_layers -] end] eq $target_top_layer}] "clock layers $clock_layers end at $target_top_layer"
set chain_count 0
dict for {clock chain_ports} $scan_chains {
  incr chain_count [lindex $chain_ports 1]
}
check [expr {$chain_count == $target_chains}] "$chain_count scan chains set, $target_chains required"
check [expr {$scan_max_length <= $target_chain_length}] "chain length setting $scan_max_length is at most $target_chain_length"

# PLACED SLICE
read_def $placed_def
set block [ord::get_db_block]
lassign [rect_of [$block getDieArea]] die_left die_bottom die_right die_top
set middle_x [expr {($die_left + $die_right) / 2}]

set placeable [placeable_area]
set placed [expr {[cell_area] / $placeable}]
check [expr {$placed <= $placed_ceiling}] \
  [format "placed utilization over the placeable area %.1f%% is at most %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_ceiling}]]

# MACROS
set macros [srams]
check [expr {[llength $macros] == $target_macros}] "[llength $macros] SRAMs, $target_macros required"
foreach inst $macros {
  lassign [box_of $inst] left bottom right top
  set west [expr {($left + $right) / 2 < $middle_x}]
  set wanted [expr {$west ? "east" : "west"}]
  check [expr {[pin_side $inst] eq $wanted}] \
    "[$inst getName] is [$inst getOrient], pins to the [pin_side $inst], middle to the $wanted"
}

foreach pair [facing] {
  lassign $pair inst other width
  check [expr {$width >= $target_channel - 1e-6}] \
    [format "%.2f um from the pins of %s to %s" $width [$inst getName] [$other getName]]
}

# Halos and channels hold no cell.
set intruders {}
set keepouts {}
foreach inst $macros {
  lassign [box_of $inst] left bottom right top
  lappend keepouts [list [expr {$left - $target_halo}] [expr {$bottom - $target_halo}] \
                         [expr {$right + $target_halo}] [expr {$top + $target_halo}]]
}
lappend keepouts {*}[channels]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lassign [box_of $inst] left bottom right top
  foreach keepout $keepouts {
    lassign $keepout keep_left keep_bottom keep_right keep_top
    if {$left < $keep_right - 1e-6 && $right > $keep_left + 1e-6 && $bottom < $keep_top - 1e-6 && $top > $keep_bottom + 1e-6} {
      lappend intruders [$inst getName]
      break
    }
  }
}
check [expr {[llength $intruders] == 0}] "[llength $intruders] cells in halos or channels [lrange $intruders 0 4]"

# PINS
proc pin_place {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side none
  if {abs($y - $::die_bottom) < 0.5} { set side south }
  if {abs($y - $::die_top) < 0.5}    { set side north }
  if {abs($x - $::die_left) < 0.5}   { set side west }
  if {abs($x - $::die_right) < 0.5}  { set side east }
  return [list $side $layer $x]
}

set rules {
  sec_*       south {M5}
  old_*       south {M5}
  chk_*       north {M5}
  pdl_*       north {M5}
  clk         west  {M4 M6}
  rst_n       west  {M4 M6}
  iss_*       west  {M4 M6}
  done_*      west  {M4 M6}
  scan_*      west  {M4 M6}
  test_mode   west  {M4 M6}
}
set misplaced {}
set wrong_half {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set rule {}
  foreach {pattern side layers} $rules {
    if {[string match $pattern $name]} {
      set rule [list $side $layers]
      break
    }
  }
  lassign [pin_place $bterm] side layer x
  if {$rule eq "" || $side ne [lindex $rule 0] || $layer ni [lindex $rule 1]} {
    lappend misplaced "$name ($side $layer)"
    continue
  }
  if {[regexp {^(sec|old|chk|pdl)_data\[(\d+)\]$} $name -> stream bit]} {
    set byte [expr {($bit % 128) / 8}]
    if {($byte < 8) != ($x < $middle_x)} {
      lappend wrong_half $name
    }
  }
}
check [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge or layer [lrange $misplaced 0 4]"
check [expr {[llength $wrong_half] == 0}] "[llength $wrong_half] data bits on the wrong half [lrange $wrong_half 0 4]"

# ROUTING LAYERS
# Supply pins are on M6 only, and nothing of the slice is drawn above it.
set top_level [[[ord::get_db] getTech] findLayer $target_top_layer]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
        lappend above [$net getName]
      }
    }
  }
}

# Signal wires are read from the DEF text: every segment names its layer.
set def [open $placed_def]
set section ""
while {[gets $def line] >= 0} {
  if {[regexp {^(NETS|END NETS)} $line -> section]} continue
  if {$section ne "NETS"} continue
  foreach {keyword layer_name} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
      lappend above $layer_name
    }
  }
}
close $def
check [expr {[llength $above] == 0}] "[llength [lsort -unique $above]] nets drawn above $target_top_layer"
foreach supply {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq $target_top_layer}] "$supply pins on $layers"
}

# SCAN CHAINS
# A chain is followed from its scan input through buffers and scan flops to
# its scan output.
proc passes_through {inst} {
  return [regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]
}

proc scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Next scan flop or scan output reached from a net.
proc next_on_chain {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[$iterm isInputSignal] && [passes_through $inst]} {
        lappend pending [output_of $inst]
      }
    }
  }
  return {}
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set clock_pin [$driver findITerm CLK]
    set net [expr {$clock_pin ne "NULL" ? [$clock_pin getNet] : [input_of $driver]}]
  }
  return none
}

set chained 0
set chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check 0 "scan_in\[$chain\] drives a chain"
    continue
  }
  set flops {}
  set clocks {}
  set step [next_on_chain [$port getNet]]
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    lappend flops $flop
    lappend clocks [clock_root $flop]
    set step [next_on_chain [[$flop findITerm QN] getNet]]
    if {[llength $flops] > 10 * $target_chain_length} break
  }
  set ending [expr {[lindex $step 0] eq "port" ? [[lindex $step 1] getName] : "nothing"}]
  set clocks [lsort -unique $clocks]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
  check [expr {$ending eq "scan_out\[$chain\]" && [llength $flops] > 0 && [llength $flops] <= $target_chain_length \
               && [llength $clocks] == 1 && ![string match $sync_first_stage $last]}] \
    "chain $chain: [llength $flops] flops on $clocks, ends at $ending after $last"
  incr chained [llength $flops]
  incr chains
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    incr scan_flops
  }
}
check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the $chains chains"

# UTILIZATION AT THE FLOORPLAN
# The floorplan holds the synthesized cells, before scan and repair, over
# the placeable area of the placed slice.
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $floorplan_def
set start [expr {[cell_area] / $placeable}]
check [expr {abs($start - $target_utilization) <= $utilization_slack}] \
  [format "floorplan utilization over the placeable area %.1f%% is %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]

puts "[expr {$failures ? {FAILED} : {PASSED}}]: $failures failures"
exit [expr {$failures ? 1 : 0}]

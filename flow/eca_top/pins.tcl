source [file join [file dirname [info script]] .. setup.tcl]

read_stage 2_macros

set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_bottom [um [$die yMin]]
set die_top    [um [$die yMax]]

# SLICE PIN STRETCHES
# Top pins of a stream stand right above or below that slice's own pins,
# byte by byte, so that the wires cross the slices straight on M7.
set slice_master_cell [$db findMaster $slice_master]
proc pin_stretch {slice names} {
  set low Inf
  set high -Inf
  foreach name $names {
    set mterm [$::slice_master_cell findMTerm $name]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low  [expr {min($low,  [um [$box xMin]])}]
        set high [expr {max($high, [um [$box xMax]])}]
      }
    }
  }
  set origin [um [lindex [$slice getLocation] 0]]
  return [list [expr {$origin + $low - 0.5}] [expr {$origin + $high + 0.5}]]
}

set slices {}
foreach inst [instances_of $slice_master] {
  regexp {(\d+)$} [$inst getName] -> index
  dict set slices $index $inst
}
set lanes [expr {[llength [get_ports pdl_data*]] / [llength [get_ports chk_data*]]}]
set beat_bits [expr {[llength [get_ports chk_data*]] / [dict size $slices]}]
set bytes [expr {$beat_bits / 8}]

# NORTH AND SOUTH EDGES
# Each column of slices has both slices' pins of a byte in one stretch.
foreach {south north} {0 2 1 3} {
  set anchor [dict get $slices $south]
  for {set byte 0} {$byte < $bytes} {incr byte} {
    set outputs {}
    set inputs {}
    foreach slice [list $south $north] {
      set bit [expr {$beat_bits * $slice + 8 * $byte}]
      lappend outputs {*}[bits chk_data $bit 8]
      for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend outputs {*}[bits pdl_data [expr {$beat_bits * ($lanes * $slice + $lane) + 8 * $byte}] 8]
      }
      lappend inputs {*}[bits sec_data $bit 8] {*}[bits old_data $bit 8]
    }
    set slice_outputs [bits chk_data [expr {8 * $byte}] 8]
    for {set lane 0} {$lane < $lanes} {incr lane} {
      lappend slice_outputs {*}[bits pdl_data [expr {$beat_bits * $lane + 8 * $byte}] 8]
    }
    set slice_inputs [concat [bits sec_data [expr {8 * $byte}] 8] [bits old_data [expr {8 * $byte}] 8]]
    place_group north {M5 M7} {*}[pin_stretch $anchor $slice_outputs] $outputs
    place_group south {M5} {*}[pin_stretch $anchor $slice_inputs] $inputs
  }

  set outputs {}
  set inputs {}
  foreach slice [list $south $north] {
    foreach port {chk_valid chk_ready chk_last pdl_valid pdl_ready pdl_last} {
      lappend outputs "$port\[$slice\]"
    }
    lappend outputs {*}[bits pdl_sector [expr {3 * $slice}] 3]
    foreach port {sec_valid sec_ready sec_last old_valid old_ready} {
      lappend inputs "$port\[$slice\]"
    }
  }
  place_group north {M5 M7} {*}[pin_stretch $anchor {chk_valid chk_ready chk_last pdl_valid pdl_ready pdl_last pdl_sector[0] pdl_sector[1] pdl_sector[2]}] $outputs
  place_group south {M5} {*}[pin_stretch $anchor {sec_valid sec_ready sec_last old_valid old_ready}] $inputs
}

# WEST EDGE
# Descriptors, completions and scan of the south slices lie below the
# deferred queue, those of the north slices above it. The SRAMs' span
# takes clocks, resets, test controls and AHB on M6, which runs over them.
set sram_low Inf
set sram_high -Inf
foreach inst [instances_of $sram_master] {
  set sram_low  [expr {min($sram_low,  [um [[$inst getBBox] yMin]])}]
  set sram_high [expr {max($sram_high, [um [[$inst getBBox] yMax]])}]
}
set middle [expr {($sram_low + $sram_high) / 2}]
set slice_chains [lindex [dict get $scan_chains clk] 0]
set chains_per_slice [expr {$slice_chains / [dict size $slices]}]

proc slice_ports {slices} {
  global chains_per_slice scan_in_port scan_out_port
  set names {}
  foreach slice $slices {
    lappend names "dsc_valid\[$slice\]" "dsc_ready\[$slice\]" {*}[bits dsc_data [expr {112 * $slice}] 112]
    lappend names "cpl_valid\[$slice\]" "cpl_ready\[$slice\]" "cpl_kind\[$slice\]"
    lappend names {*}[bits cpl_tag [expr {16 * $slice}] 16] {*}[bits cpl_status [expr {9 * $slice}] 9]
    for {set chain 0} {$chain < $chains_per_slice} {incr chain} {
      set port [expr {$slice * $chains_per_slice + $chain}]
      lappend names "$scan_in_port\[$port\]" "$scan_out_port\[$port\]"
    }
  }
  return $names
}

place_group west {M4 M6} [expr {$die_bottom + 1.0}] [expr {$sram_low - 1.0}] [slice_ports {0 1}]
place_group west {M4 M6} [expr {$sram_high + 1.0}] [expr {$die_top - 1.0}] [slice_ports {2 3}]

set own_scan {}
dict for {clock chain_ports} $scan_chains {
  lassign $chain_ports first count
  foreach port [bits $scan_in_port $first $count] {
    lappend own_scan $port [string map [list $scan_in_port $scan_out_port] $port]
  }
}
set ahb [lmap port [get_ports ahb_*] {get_full_name $port}]
place_group west {M6} $sram_low [expr {$middle - 3.0}] [concat $ahb hclk hresetn]
place_group west {M6} [expr {$middle - 3.0}] [expr {$middle + 3.0}] {rst_n clk scan_en test_mode}
place_group west {M6} [expr {$middle + 3.0}] $sram_high $own_scan

check_pins_placed

# STREAM CROSSINGS
# A stream of a south slice reaches the north edge over the north slice, and
# one of a north slice the south edge over the south slice, on M7. Each such
# wire stays one straight span and is kept as it is, because a buffer along
# it could only stand beside the slice that it crosses and would pull the
# wire through the channels. Every crossing has one fixed buffer at its near
# end, so that a cell drives the long wire. An output's buffer stands at its
# slice pin, in the rows between the slices. An input's stands in the port
# strip, in the rows next to its port and right in line with its slice pin,
# so that the jog from the port stays in the strip.
# Repairs leave these paths alone, since nothing on the top can shorten them.
set slice_boxes [lmap inst [instances_of $slice_master] {$inst getBBox}]
proc crosses {x low high} {
  foreach box $::slice_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && [$box yMin] >= $low && [$box yMax] <= $high} {
      return 1
    }
  }
  return 0
}

# Free stretches of the rows that lie wholly in a port strip or between the
# slice rows, less the places of the taps and end caps.
set south_row [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set north_row_top [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]
set channel_low  [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box yMin] == $south_row ? [$box yMax] : 0}}]]
set channel_high [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[$box yMin] > $south_row ? [$box yMin] : Inf}}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free {}
set strip_rows {south {} north {} channel {}}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $south_row} {
    dict lappend strip_rows south $row
  } elseif {[$box yMin] >= $north_row_top} {
    dict lappend strip_rows north $row
  } elseif {[$box yMin] >= $channel_low && [$box yMax] <= $channel_high} {
    dict lappend strip_rows channel $row
  } else {
    continue
  }
  dict set free $row [list [list [$box xMin] [$box xMax]]]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict for {row stretches} $free {
    if {[[$row getBBox] yMin] != [$box yMin]} {
      continue
    }
    set cut {}
    foreach stretch $stretches {
      lassign $stretch left right
      if {[$box xMax] <= $left || [$box xMin] >= $right} {
        lappend cut $stretch
        continue
      }
      if {[$box xMin] > $left} { lappend cut [list $left [$box xMin]] }
      if {[$box xMax] < $right} { lappend cut [list [$box xMax] $right] }
    }
    dict set free $row $cut
  }
}

# The free place in the given rows nearest to x, on the site grid, where a
# cell of the given width fits. With y given, rows count by their distance
# from it as well. The place is taken out of its row.
proc take_place {rows width x {y ""}} {
  global free site_width
  set best {}
  foreach row $rows {
    lassign [$row getOrigin] origin row_y
    set rise [expr {$y eq "" ? 0 : abs($row_y - $y)}]
    foreach stretch [dict get $free $row] {
      lassign $stretch left right
      if {$right - $left < $width} {
        continue
      }
      set place [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
      set place [expr {min(max($place, $left), $right - $width)}]
      set distance [expr {abs($place - $x) + $rise}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $row $place]
      }
    }
  }
  if {![llength $best]} {
    return {}
  }
  lassign $best distance row place
  set cut {}
  foreach stretch [dict get $free $row] {
    lassign $stretch left right
    if {$place >= $left && $place < $right} {
      if {$place > $left} { lappend cut [list $left $place] }
      if {$place + $width < $right} { lappend cut [list [expr {$place + $width}] $right] }
    } else {
      lappend cut $stretch
    }
  }
  dict set free $row $cut
  return [list $row $place]
}

set crossings {}
foreach net [$block getNets] {
  set ports [$net getBTerms]
  set pins [$net getITerms]
  if {[llength $ports] != 1 || [llength $pins] != 1 || ![[[[lindex $pins 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [lindex $pins 0]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [[lindex $ports 0] getFirstPinLocation] found port_x port_y
  if {![crosses $pin_x [expr {min($pin_y, $port_y)}] [expr {max($pin_y, $port_y)}]]} {
    continue
  }
  lappend crossings [list $pin_x $net $pin [lindex $ports 0] $port_y]
}

# BUFFERS AT THE NEAR ENDS
# The ready inputs of the south slices keep the least slack of all crossings
# at SS, so their buffer is the fastest single stage at that load. The data
# inputs' BUFx4f would take about 20 ps of the 37 ps that these keep.
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set counts {output 0 input 0}
set farthest 0
foreach crossing [lsort -integer -index 0 $crossings] {
  lassign $crossing pin_x net pin port port_y
  set name [$net getName]
  set cell $cross_buffer
  if {[$pin isOutputSignal]} {
    set kind output
    set rows [dict get $strip_rows channel]
    set y ""
  } else {
    set kind input
    set rows [dict get $strip_rows [expr {$port_y < $die_middle ? "south" : "north"}]]
    set y $port_y
    foreach pattern $cross_fast_inputs {
      if {[string match $pattern [$port getName]]} {
        set cell $cross_fast_buffer
      }
    }
  }
  set width [[$db findMaster $cell] getWidth]
  set wanted [expr {$pin_x - $width / 2}]
  set place [take_place $rows $width $wanted $y]
  if {![llength $place] || abs([lindex $place 1] - $wanted) > [dbu $cross_reach]} {
    error "no room for the buffer of $name within $cross_reach um of its slice pin"
  }
  lassign $place row x
  set farthest [expr {max($farthest, abs($x - $wanted))}]
  set row_y [[$row getBBox] yMin]
  set buffer [insert_buffer -buffer_cell [get_lib_cells */$cell] -net [get_nets $name] \
    -location [list [um $x] [um $row_y]] -buffer_name cross -net_name cross]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  dict incr counts $kind
}
puts [format "Stream crossings: %d wires kept straight, %d output buffers between the slice rows, %d input buffers in the port strips, at most %.3f um off their slice pins" \
  [llength $crossings] [dict get $counts output] [dict get $counts input] [um $farthest]]

# Every crossing port must now meet its buffer alone.
foreach crossing $crossings {
  set port [lindex $crossing 3]
  set pins [[$port getNet] getITerms]
  if {[llength $pins] != 1 || [[[[lindex $pins 0] getInst] getMaster] isBlock]} {
    error "port [$port getName] meets no single buffer"
  }
}

write_stage 3_pins

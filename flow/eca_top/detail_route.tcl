source [file join [file dirname [info script]] .. corners.tcl]

# SLICE TIMING VIEWS
lappend slow_libs {*}$::env(BLOCK_SLOW_LIBS)
lappend fast_libs {*}$::env(BLOCK_FAST_LIBS)

read_corners_stage 11_global_route
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_constraints

# M5 STRAP ENDS AT SLICE PINS
# The top's M5 straps end just short of the slices, with a via onto the M6
# strap that runs along the slice's edge. Where such an end stands beside
# one of the slice's M5 pins, the router can reach the pin neither on M5,
# for the spacing to the strap end, nor on M6, which the slice's abstract
# covers. Those ends are pulled back past the via, which goes too, and the
# M6 strap keeps its other vias.
set strap_pull  1.0        ;# um taken off the strap end
set strap_reach 0.3        ;# um between a pin and the strap, beside it
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set pins {}
foreach inst [instances_of $slice_master] {
  lassign [$inst getLocation] origin_x origin_y
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m5} {
          lappend pins [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                             [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
}

set pull  [dbu $strap_pull]
set reach [dbu $strap_reach]
set trimmed 0
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set cuts {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      set left [$box xMin]
      set right [$box xMax]
      set bottom [$box yMin]
      set top [$box yMax]
      set new_bottom $bottom
      set new_top $top
      foreach pin $pins {
        lassign $pin pin_left pin_bottom pin_right pin_top
        if {$pin_right < $left - $reach || $pin_left > $right + $reach} continue
        if {$pin_bottom >= $top - $reach && $pin_bottom < $top + $pull} {
          set new_top [expr {min($new_top, $top - $pull)}]
        }
        if {$pin_top <= $bottom + $reach && $pin_top > $bottom - $pull} {
          set new_bottom [expr {max($new_bottom, $bottom + $pull)}]
        }
      }
      if {$new_top != $top} {
        lappend cuts [list $left $new_top $right [expr {$top + $pull}]]
      }
      if {$new_bottom != $bottom} {
        lappend cuts [list $left [expr {$bottom - $pull}] $right $new_bottom]
      }
      if {$new_top != $top || $new_bottom != $bottom} {
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $m5 $left $new_bottom $right $new_top $shape
        incr trimmed
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      foreach cut $cuts {
        lassign $cut left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "Strap ends at slice pins: $trimmed M5 ends pulled back, $removed vias taken out"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# DECAP
# As in the slice, decap cells take every gap of four sites or more before
# routing, and the narrower gaps wait for the fill stage.
set flavors {L R SL}
set decap_cells {}
foreach size {10 6 4 2 1} {
  foreach flavor $flavors {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavor
  }
}
set filler_cells {}
foreach flavor $flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement -prefix DECAP_ [concat $decap_cells $filler_cells]
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_cells} {
    odb::dbInst_destroy $inst
  } elseif {$master in $decap_cells} {
    incr decaps
  }
}
global_connect
puts "Decap cells: $decaps"

# DETAILED ROUTE
# M7 is the top signal layer. The NoC tracks stay blocked, and no signal
# reaches M8 or M9.
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $results/12_detail_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

puts "Router violations: [count_violations $drc_report]"
puts "Antenna violations: [check_antennas -report_file $results/12_detail_route_antenna.rpt]"

write_stage 12_detail_route

read_extracted_parasitics $results/12_detail_route.spef
report_stage 12_detail_route
report_clock_latency -include_internal_latency -scenes {func_slow func_fast} -digits 1
report_clock_skew -setup -include_internal_latency -scenes func_slow -digits 1
report_clock_skew -hold -include_internal_latency -scenes func_fast -digits 1

source [file join [file dirname [info script]] .. setup.tcl]

read_stage 3_pins

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set core  [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PHASE
# The slices' M6 supply pins fix where the straps of the top lie: the top's
# own M6 straps continue those of the south row, and the M8 straps run right
# over the pins of both rows. The rows stand a whole M8 pitch apart, so one
# M8 phase serves both. Strap offsets count from the core edge to the middle
# of the first strap.
set slice [lindex [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} [instances_of $slice_master]] 0]
set lowest Inf
foreach mpin [[[$slice getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      set lowest [expr {min($lowest, ([$box yMin] + [$box yMax]) / 2)}]
    }
  }
}
set slice_strap [um [expr {[lindex [$slice getLocation] 1] + $lowest - [$core yMin]}]]
set strap_offset [expr {fmod($slice_strap, $m6_pitch)}]

# CORE GRID
# M7 carries no strap, because the narrowest wide M7 wire with its spacing
# would cover a NoC track.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {fmod($strap_offset, $m8_pitch)}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M8 and M9 break the spacing of the kit's rule
# deck, so their cuts get a pitch of their own.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 TO M8 STACKS
# Single V6 and V7 cuts, joined by a minimum-area M7 patch on a free track,
# drop from every M8 strap onto the M6 shapes of its net below it: the top's
# own straps and the slices' supply pins.
proc shapes_on {net layer_name} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set patch_half_width  [expr {[$m7 getWidth] / 2}]
set patch_half_height [dbu 0.035]
set lower_via [$tech findVia VIA67]
set upper_via [$tech findVia VIA78]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set targets [shapes_on $net M6]
  foreach inst [instances_of $slice_master] {
    lassign [$inst getLocation] origin_x origin_y
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend targets [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                                [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  set straps [shapes_on $net M8]
  foreach target $targets {
    lassign $target left bottom right top
    set covered 0
    foreach strap $straps {
      lassign $strap strap_left strap_bottom strap_right strap_top
      if {$bottom < $strap_bottom || $top > $strap_top} {
        continue
      }
      set covered 1
      set y [expr {($bottom + $top) / 2}]
      set low  [expr {max($left, $strap_left) + $track_step}]
      set high [expr {min($right, $strap_right) - $track_step}]
      set first [expr {int(ceil(double($low - $track_origin) / $track_step))}]
      for {set track $first} {$track_origin + $track * $track_step <= $high} {incr track} {
        if {$track % $stack_track_step != $stack_track_phase} {
          continue
        }
        set x [expr {$track_origin + $track * $track_step}]
        odb::dbSBox_create $swire $lower_via $x $y STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x - $patch_half_width}] [expr {$y - $patch_half_height}] \
                                      [expr {$x + $patch_half_width}] [expr {$y + $patch_half_height}] STRIPE
        odb::dbSBox_create $swire $upper_via $x $y STRIPE
        incr stacks
      }
    }
    if {!$covered} {
      error "no M8 strap of $name lies over the M6 shape at [um $left] [um $bottom]"
    }
  }
  puts "Supply $name: $stacks stacks from M8 to M6"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 4_power

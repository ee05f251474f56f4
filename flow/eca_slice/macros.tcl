source [file join [file dirname [info script]] .. setup.tcl]

read_stage 1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]

# SRAM SLOTS
set srams [instances_of $sram_master]
if {[llength $srams] != 8} {
  error "expected 8 $sram_master instances, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_width  [um [$master getWidth]]
set sram_height [um [$master getHeight]]

# PLACEMENT GRID
# A macro origin sits on a site column and a row, and on an M4 track pitch,
# so that the SRAM's M4 pins (first one 0.060 um up) land on tracks.
set site       [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set m4_pitch   [um [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]]

proc on_grid {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

# The first row at or above y whose origin is also a whole M4 pitch.
proc row_on_track {y} {
  set y [on_grid $y $::core_bottom $::row_height up]
  while {abs($y / $::m4_pitch - round($y / $::m4_pitch)) > 1e-4} {
    set y [expr {$y + $::row_height}]
  }
  return $y
}

# Clusters are centred on the rows, so the logic above and below them is even.
set lower_y [row_on_track [expr {$core_bottom + ($core_top - $core_bottom - 2 * $sram_height) / 2}]]
set upper_y [row_on_track [expr {$lower_y + $sram_height}]]

# Netlist names keep the escapes of their brackets.
proc slot_of {name table} {
  set name [string map {\\ {}} $name]
  set found {}
  foreach {fragment value} $table {
    if {[string first $fragment $name] >= 0} {
      lappend found $value
    }
  }
  if {[llength $found] != 1} {
    error "SRAM $name matches [llength $found] entries of the slot table"
  }
  return [lindex $found 0]
}

set filled {}
foreach inst $srams {
  set name [$inst getName]
  set side [slot_of $name $sram_halves]
  lassign [slot_of $name $sram_slots] column level

  # Pins are on the left edge in R0: the west cluster is mirrored so that
  # both clusters show their pins to the middle of the slice.
  if {$side eq "west"} {
    set orientation MY
    set x [expr {$column eq "outer" ? $core_left : $core_left + $sram_width + $macro_channel}]
    set x [on_grid $x $core_left $site_width up]
  } else {
    set orientation R0
    set x [expr {$column eq "outer" ? $core_right - $sram_width : $core_right - 2 * $sram_width - $macro_channel}]
    set x [on_grid $x $core_left $site_width down]
  }
  set y [expr {$level eq "lower" ? $lower_y : $upper_y}]

  if {[dict exists $filled $side $column $level]} {
    error "SRAMs $name and [dict get $filled $side $column $level] claim one slot"
  }
  dict set filled $side $column $level $name
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %-40s %-4s %-5s %-5s %-2s at %.3f %.3f" $name $side $column $level $orientation $x $y]
}

# CHANNELS
# The channel between the two columns of a cluster carries the outer
# column's pins and takes no cells.
set channel_bottom [expr {$lower_y - $macro_halo}]
set channel_top    [expr {$upper_y + $sram_height + $macro_halo}]
foreach x [list [expr {$core_left + $sram_width}] [expr {$core_right - $sram_width - $macro_channel}]] {
  create_blockage -region [list $x $channel_bottom [expr {$x + $macro_channel}] $channel_top]
}

# TAPS AND END CAPS
tapcell \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -distance $tap_distance \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width [expr {2 * $macro_halo + 0.5}]

write_stage 2_macros

source [file join [file dirname [info script]] .. setup.tcl]

read_stage 1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]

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
    error "macro $name matches [llength $found] entries of the slot table"
  }
  return [lindex $found 0]
}

# PLACEMENT GRIDS
# The slice grid is that of the floorplan, taken here from the tracks
# themselves: a site, a row pair and the pitch of each layer in
# slice_grid_layers. Both levels lay their tracks with the same offsets
# from their own origin, so a slice origin on a whole pitch puts the
# slice's tracks on the top's.
set row [lindex [$block getRows] 0]
set row_height [um [[$row getSite] getHeight]]
set site_width [um [[$row getSite] getWidth]]

proc track_pitch {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [list x [um [lindex [$grid getGridPatternX 0] 2]]]
  }
  return [list y [um [lindex [$grid getGridPatternY 0] 2]]]
}

proc on_every {value steps} {
  foreach step $steps {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
      return 0
    }
  }
  return 1
}

set x_steps [list $site_width]
set y_steps [list [expr {2 * $row_height}]]
foreach name $slice_grid_layers {
  lassign [track_pitch $name] axis pitch
  lappend ${axis}_steps $pitch
}

# The first value at or above the given one, in steps of the first grid,
# that lies on all of them.
proc next_on_grids {value steps} {
  set first [lindex $steps 0]
  set value [expr {ceil($value / $first - 1e-6) * $first}]
  for {set tries 0} {![on_every $value $steps]} {incr tries} {
    if {$tries > 1000} {
      error "no common grid point of $steps near $value"
    }
    set value [expr {$value + $first}]
  }
  return $value
}

# SLICE ARRAY
# Four slices in R0, two rows of two. The east column stands on the core's
# east edge, and the south row on the first grid line above the south strip.
set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
  error "expected 4 $slice_master instances, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set slice_width  [um [$master getWidth]]
set slice_height [um [$master getHeight]]

set column_x(east) [expr {$core_right - $slice_width}]
set column_x(west) [expr {$column_x(east) - [next_on_grids [expr {$slice_width + $column_channel_min}] $x_steps]}]
set row_y(south)   [next_on_grids [expr {$core_bottom + $south_strip_min}] $y_steps]
set row_y(north)   [expr {$row_y(south) + [next_on_grids [expr {$slice_height + $row_channel_min}] $y_steps]}]
foreach {axis values steps} [list x [array get column_x] $x_steps y [array get row_y] $y_steps] {
  foreach {slot value} $values {
    if {![on_every $value $steps]} {
      error [format "%s slot %s at %.3f um is off the slice grid (%s um)" $axis $slot $value $steps]
    }
  }
}
if {$column_x(west) < $core_left + $column_min_width} {
  error [format "west column is %.3f um, under %.1f" [expr {$column_x(west) - $core_left}] $column_min_width]
}

foreach inst $slices {
  set name [$inst getName]
  lassign [slot_of $name $slice_slots] column row
  place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "Slice %-10s %-4s %-5s at %.3f %.3f" $name $column $row $column_x($column) $row_y($row)]
}

# DEFERRED QUEUE
# Both SRAMs stand on the west side of the column, mirrored so that their
# pins face the dispatch logic, and centred on the channel between the
# rows. Each origin is on a site, a row and an M4 track, so that the M4
# pins (first one 0.060 um up) land on tracks.
set srams [instances_of $sram_master]
if {[llength $srams] != 2} {
  error "expected 2 $sram_master instances, found [llength $srams]"
}
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set sram_steps [list $row_height [lindex [track_pitch M4] 1]]
set channel_middle [expr {($row_y(south) + $slice_height + $row_y(north)) / 2}]
set sram_y(lower) [next_on_grids [expr {$channel_middle - $sram_height}] $sram_steps]
set sram_y(upper) [next_on_grids [expr {$sram_y(lower) + $sram_height}] $sram_steps]

foreach inst $srams {
  set name [$inst getName]
  set level [slot_of $name $deferred_slots]
  place_macro -macro_name $name -location [list $core_left $sram_y($level)] -orientation MY -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %-30s %-5s MY at %.3f %.3f" $name $level $core_left $sram_y($level)]
}

# TAPS AND END CAPS
tapcell \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -distance $tap_distance \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_stage 2_macros

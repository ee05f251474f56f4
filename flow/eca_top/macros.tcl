source [file join [file dirname [info script]] .. setup.tcl]

read_stage 1_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [um [$core xMin]]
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

# SLICE ARRAY
# Four slices in R0, two rows of two, east of the west column.
set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
  error "expected 4 $slice_master instances, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set slice_width  [um [$master getWidth]]
set slice_height [um [$master getHeight]]
set row_pitch    [expr {ceil(($slice_height + $row_channel_min) / $m6_pitch - 1e-6) * $m6_pitch}]

set column_x(west) [expr {$core_left + $column_width}]
set column_x(east) [expr {$column_x(west) + $slice_width + $slice_channel}]
set row_y(south)   [expr {$core_bottom + $strip_height}]
set row_y(north)   [expr {$row_y(south) + $row_pitch}]

foreach inst $slices {
  set name [$inst getName]
  lassign [slot_of $name $slice_slots] column row
  place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "Slice %-10s %-4s %-5s at %.3f %.3f" $name $column $row $column_x($column) $row_y($row)]
}

# DEFERRED QUEUE
# Both SRAMs stand on the west side of the column, mirrored so that their
# pins face the dispatch logic, and centred on the channel between the rows.
set srams [instances_of $sram_master]
if {[llength $srams] != 2} {
  error "expected 2 $sram_master instances, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_height [um [$master getHeight]]
set row_height  [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set channel_middle [expr {$row_y(south) + ($slice_height + $row_pitch) / 2}]
set lower_y [expr {round(($channel_middle - $sram_height) / $row_height) * $row_height}]

foreach inst $srams {
  set name [$inst getName]
  set level [slot_of $name $deferred_slots]
  set y [expr {$level eq "lower" ? $lower_y : $lower_y + $sram_height}]
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %-30s %-5s MY at %.3f %.3f" $name $level $core_left $y]
}

# TAPS AND END CAPS
tapcell \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -distance $tap_distance \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_stage 2_macros

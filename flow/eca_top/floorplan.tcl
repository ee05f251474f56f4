source [file join [file dirname [info script]] .. setup.tcl]

read_netlist

# OUTLINE FROM THE SLICE ARRAY
set slice [[ord::get_db] findMaster $slice_master]
set slice_width  [um [$slice getWidth]]
set slice_height [um [$slice getHeight]]

foreach lib [[ord::get_db] getLibs] {
  if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set row_height [um [$row_site getHeight]]
set site_width [um [$row_site getWidth]]

# SLICE GRID
# A slice origin sits on a site, on a row of the orientation of the slice's
# first row, and on the tracks of the layers in slice_grid_layers. Both
# levels lay their tracks with the same offsets from their own origin, so
# the grid step is the least common multiple of the pitches.
proc common_step {steps} {
  set step [lindex $steps 0]
  foreach other [lrange $steps 1 end] {
    set a $step
    set b $other
    while {$b} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set step [expr {$step / $a * $other}]
  }
  return $step
}

set x_steps [list [$row_site getWidth]]
set y_steps [list [expr {2 * [$row_site getHeight]}]]
foreach name $slice_grid_layers {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {[$layer getDirection] eq "VERTICAL"} {
    lappend x_steps [$layer getPitch]
  } else {
    lappend y_steps [$layer getPitch]
  }
}
set x_step [um [common_step $x_steps]]
set y_step [um [common_step $y_steps]]

proc grid_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# SLICE ARRAY
# The rows and columns of slices stand whole grid steps apart. The M8
# straps repeat at a pitch that divides both the row pitch and the slice's
# own strap pitch, so that they lie over the supply pins of both rows.
set row_pitch    [grid_up [expr {$slice_height + $row_channel_min}] $y_step]
set column_pitch [grid_up [expr {$slice_width + $column_channel_min}] $x_step]
set row_channel    [expr {$row_pitch - $slice_height}]
set column_channel [expr {$column_pitch - $slice_width}]
foreach {name value} [list "row channel" $row_channel "column channel" $column_channel] {
  if {$value > $slice_channel_max + 1e-6} {
    error [format "%s between slices is %.3f um, over %.1f" $name $value $slice_channel_max]
  }
}
foreach pitch [list $row_pitch $m6_pitch] {
  if {abs($pitch / $m8_pitch - round($pitch / $m8_pitch)) > 1e-6} {
    error "M8 strap pitch $m8_pitch um does not divide $pitch um"
  }
}

# The south row stands on the first grid line above the south strip, and
# the core ends a whole row above the north strip.
set south_y     [grid_up [expr {$core_margin + $south_strip_min}] $y_step]
set north_top   [expr {$south_y + $row_pitch + $slice_height + $north_strip_min}]
set core_height [grid_up [expr {$north_top - $core_margin}] $row_height]
set die_height  [expr {$core_height + 2 * $core_margin}]

# The west column takes the width that brings the outline to its aspect
# ratio, and never less than its minimum.
set west_x [expr {round(($aspect_ratio * $die_height - $core_margin - $column_pitch - $slice_width) / $x_step) * $x_step}]
set west_x [expr {max($west_x, [grid_up [expr {$core_margin + $column_min_width}] $x_step])}]
set core_width [expr {$west_x + $column_pitch + $slice_width - $core_margin}]
set die_width  [expr {$core_width + 2 * $core_margin}]
puts [format "Floorplan: slices %.3f x %.3f um on a %.3f x %.3f um grid, channels %.3f um between columns and %.3f um between rows" \
  $slice_width $slice_height $x_step $y_step $column_channel $row_channel]
puts [format "Floorplan: west column %.3f um, die %.3f x %.3f um (%.3f)" \
  [expr {$west_x - $core_margin}] $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# TRACKS
source $platform/openRoad/make_tracks.tcl

# NOC TRACKS
# Every third M7 track is blocked over the whole outline. The blockage is
# as wide as a minimum wire on the track.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer $noc_layer]
set grid  [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count step
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set blocked 0
for {set track $noc_track_phase} {$track < $count} {incr track $noc_track_step} {
  set x [expr {$origin + $track * $step}]
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr blocked
}
puts "NoC tracks: $blocked of $count $noc_layer tracks blocked"

write_stage 1_floorplan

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

# The north row sits a whole number of strap pitches above the south row,
# so that the M8 straps of the top lie over the supply pins of both rows.
set row_pitch [expr {ceil(($slice_height + $row_channel_min) / $m6_pitch - 1e-6) * $m6_pitch}]
set row_channel [expr {$row_pitch - $slice_height}]
if {$row_channel > $row_channel_max} {
  error "channel between slice rows is $row_channel um, over $row_channel_max"
}

set core_width  [expr {ceil(($column_width + 2 * $slice_width + $slice_channel) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $strip_height + $row_pitch + $slice_height) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "Floorplan: slices %.2f x %.2f um, row channel %.2f um, die %.2f x %.2f um (%.2f)" \
  $slice_width $slice_height $row_channel $die_width $die_height [expr {$die_width / $die_height}]]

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

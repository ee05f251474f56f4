source [file join [file dirname [info script]] .. setup.tcl]

read_netlist

# OUTLINE FROM THE PLACEABLE AREA
set cell_area 0.0
set sram_width 0.0
set sram_height 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set sram_width  [um [$master getWidth]]
    set sram_height [um [$master getHeight]]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Each cluster stands on the core edge, so only the halo on its inner side
# and its ends lies inside the core.
set cluster_width  [expr {2 * $sram_width + $macro_channel + $macro_halo}]
set cluster_height [expr {2 * $sram_height + 2 * $macro_halo}]
set keepout_area   [expr {2 * $cluster_width * $cluster_height}]
set core_area      [expr {$cell_area / $utilization + $keepout_area}]

foreach lib [[ord::get_db] getLibs] {
  if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set row_height [um [$row_site getHeight]]
set site_width [um [$row_site getWidth]]
set core_width  [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# In the top the north row of slices stands a whole number of supply strap
# pitches above the south row. The height is rounded up to suit the row
# channel between them, and the width shrinks to keep the area.
set stacked_height [expr {ceil(($core_height + 2 * $core_margin + $row_channel) / $m6_pitch - 1e-6) * $m6_pitch}]
set core_height [expr {$stacked_height - $row_channel - 2 * $core_margin}]
set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]
if {$core_height < $cluster_height + 4 * $row_height} {
  error "core height $core_height um leaves no rows above and below the SRAM clusters"
}

# A grade keeps the outline of the release that it replaces.
if {[info exists fixed_core_size]} {
  lassign $fixed_core_size core_width core_height
}
puts [format "Floorplan: cells %.0f um2, keep-outs %.0f um2, core %.2f x %.2f um" \
  $cell_area $keepout_area $core_width $core_height]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# TRACKS
source $platform/openRoad/make_tracks.tcl

write_stage 1_floorplan

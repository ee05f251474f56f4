source [file join [file dirname [info script]] .. corners.tcl]
source [file join [file dirname [info script]] $design.tcl]

# SPARE FIELD ON THE RELEASED LAYOUT
# Clusters of spare cells go into free sites of the final database. Every
# cell of the start stays where it is, and only the tie nets are routed.
if {[info exists ::env(BLOCK_SLOW_LIBS)]} {
  lappend slow_libs {*}$::env(BLOCK_SLOW_LIBS)
  lappend fast_libs {*}$::env(BLOCK_FAST_LIBS)
}
read_corners_stage start
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  eval $::env(LAYOUT_SETTINGS)
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MIX
# One tie cell and the spare cells of one cluster, by type.
set mix {}
set channel [open [file join [file dirname [info script]] mix.tsv]]
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] type master count
  if {[$db findMaster $master] eq "NULL"} {
    error "Spares: no master $master"
  }
  lappend mix $type $master $count
}
close $channel

# CLUSTER GROUPS
# Each tie cell leads a group of spares that stand in one row, so that its
# tie net runs along one M2 track. The widest cells are shared out first,
# each to the group that is narrowest so far.
set cells {}
set ties 0
foreach {type master count} $mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $type $index $master [[$db findMaster $master] getWidth]]
    if {$type eq "tie"} {
      incr ties
    }
  }
}
set groups [lrepeat $ties {}]
set group_widths [lrepeat $ties 0]
foreach cell [lsort -integer -decreasing -index 3 $cells] {
  lassign $cell type index master width
  if {$type eq "tie"} {
    set group $index
  } else {
    set group [lsearch -exact $group_widths [tcl::mathfunc::min {*}$group_widths]]
  }
  set members [lindex $groups $group]
  lappend members $cell
  lset groups $group $members
  lset group_widths $group [expr {[lindex $group_widths $group] + $width}]
}

# Mix order inside a group, the tie cell first.
set order {}
foreach {type master count} $mix {
  lappend order $type
}
for {set group 0} {$group < $ties} {incr group} {
  lset groups $group [lsort -command [list apply {{order a b} {
    set difference [expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}]
    expr {$difference ? $difference : [lindex $a 1] - [lindex $b 1]}
  }} $order] [lindex $groups $group]]
}
set group_width [tcl::mathfunc::max {*}$group_widths]

# FREE PLACES
# A cluster takes sites that hold only decap and filler cells, outside the
# macros' halos. Each of its rows also needs one M2 track that no signal
# wire or via uses over the cluster's width, for its tie net. The tie routes
# then move no wire of the released layout.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]
set cell_blocked {}

proc block_cells {x0 y0 x1 y1} {
  set y [expr {$::first_row + max(0, ($y0 - $::first_row) / $::row_height) * $::row_height}]
  for {} {$y < $y1} {incr y $::row_height} {
    if {$y0 < $y + $::row_height && [dict exists $::rows $y]} {
      dict lappend ::cell_blocked $y [list $x0 $x1]
    }
  }
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    block_cells [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } else {
    block_cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# M2 TRACKS
set m2 [[ord::get_db_tech] findLayer M2]
set m2_width [$m2 getWidth]
set m2_spacing [$m2 getSpacing]
set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
set track_blocked {}

proc block_tracks {x0 y0 x1 y1} {
  set reach [expr {$::m2_width / 2 + $::m2_spacing}]
  set pitch [$::m2 getPitch]
  foreach track $::tracks {
    if {$track + $reach > $y0 && $track - $reach < $y1} {
      dict lappend ::track_blocked $track [list [expr {$x0 - $::m2_spacing - $pitch}] [expr {$x1 + $::m2_spacing + $pitch}]]
    } elseif {$track + $reach + $pitch > $y0 && $track - $reach - $pitch < $y1} {
      # The ends of a wire on the next track keep a corner and end-of-line
      # distance from the tie wires.
      foreach end [list $x0 $x1] {
        dict lappend ::track_blocked $track [list [expr {$end - 2 * $pitch}] [expr {$end + 2 * $pitch}]]
      }
    }
    if {$track - $reach - $pitch >= $y1} {
      break
    }
  }
}

# Shapes on M2 inside the placed cells (pins and obstructions) take
# tracks too.
proc local_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
  }
  error "Spares: [$inst getName] has orientation [$inst getOrient]"
}

proc master_shapes {master layer} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend shapes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

set m2_masters {}
set m2_shapes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![dict exists $m2_masters $master]} {
    dict set m2_masters $master [master_shapes $master $m2]
  }
  foreach shape [dict get $m2_masters $master] {
    lappend m2_shapes [local_box $inst [lrange $shape 1 end]]
  }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL"} {
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m2} {
              lassign [$shape getViaXY] x y
              lappend m2_shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        }
      } elseif {[$shape getTechLayer] eq $m2} {
        lappend m2_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m2} {
        lappend m2_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach box [lsort -integer -index 1 $m2_shapes] {
  block_tracks {*}$box
}

# PIN ACCESS
# A tie net runs on one M2 track across its group. Each input, and the tie
# cell's output, meets it by a via from an M1 pin shape that covers the via,
# or by its own M2 pin on the track. No other M2 shape of the group's cells
# may come within a spacing of the track. The offsets of the tracks in a row
# that serve a group are found for both row orientations.
set m1 [[ord::get_db_tech] findLayer M1]
set via12 [[ord::get_db_tech] findVia VIA12]
foreach box [$via12 getBoxes] {
  if {[$box getTechLayer] eq $m1} {
    set via_half_width [expr {([$box xMax] - [$box xMin]) / 2}]
    set via_half_height [expr {([$box yMax] - [$box yMin]) / 2}]
  }
}
set offsets {}
foreach track $tracks {
  if {$track > $first_row && $track < $first_row + $row_height} {
    lappend offsets [expr {$track - $first_row}]
  }
}

proc tied_pins {master type} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" || $type eq "tie"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Where a pin meets a track at local height y: {via x} or {m2 x0 x1}.
proc pin_access {master pin y} {
  foreach shape [master_shapes $master $::m1] {
    lassign $shape name x0 y0 x1 y1
    if {$name eq $pin && $y0 <= $y - $::via_half_height && $y + $::via_half_height <= $y1 &&
        $x1 - $x0 >= 2 * $::via_half_width} {
      return [list via [expr {($x0 + $x1) / 2}]]
    }
  }
  foreach shape [master_shapes $master $::m2] {
    lassign $shape name x0 y0 x1 y1
    if {$name eq $pin && $y0 <= $y - $::m2_width / 2 && $y + $::m2_width / 2 <= $y1} {
      return [list m2 $x0 $x1]
    }
  }
  return ""
}

proc group_offsets {cells orient} {
  set found {}
  foreach offset $::offsets {
    set y [expr {$orient eq "MX" ? $::row_height - $offset : $offset}]
    set usable 1
    foreach cell $cells {
      lassign $cell type index master_name
      set master [$::db findMaster $master_name]
      set tied [tied_pins $master $type]
      foreach shape [master_shapes $master $::m2] {
        lassign $shape name x0 y0 x1 y1
        if {$name ni $tied && $y0 < $y + $::m2_width / 2 + $::m2_spacing && $y1 > $y - $::m2_width / 2 - $::m2_spacing} {
          set usable 0
        }
      }
      foreach pin $tied {
        if {[pin_access $master $pin $y] eq ""} {
          set usable 0
        }
      }
    }
    if {$usable} {
      lappend found $offset
    }
  }
  return $found
}

set group_tracks {}
foreach cells $groups {
  set both {}
  foreach orient {R0 MX} {
    set found [group_offsets $cells $orient]
    if {![llength $found]} {
      error "Spares: no M2 track reaches every pin of group [lmap cell $cells {lindex $cell 2}] in $orient rows"
    }
    dict set both $orient $found
  }
  lappend group_tracks $both
}

# Stretches of a list of spans that the blocked spans leave free.
proc free_spans {spans blocked} {
  set free {}
  set blocked [lsort -integer -index 0 $blocked]
  foreach span $spans {
    lassign $span x0 x1
    set x $x0
    foreach interval $blocked {
      lassign $interval a b
      if {$b <= $x || $a >= $x1} {
        continue
      }
      if {$a > $x} {
        lappend free [list $x $a]
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < $x1} {
      lappend free [list $x $x1]
    }
  }
  return $free
}

# M2 shapes of a master in a row of one orientation, as the track offsets
# that they take and their x extent with spacing.
set footprints {}
proc footprint {master orient} {
  if {[dict exists $::footprints $master $orient]} {
    return [dict get $::footprints $master $orient]
  }
  set reach [expr {$::m2_width / 2 + $::m2_spacing}]
  set found {}
  foreach shape [master_shapes $master $::m2] {
    lassign $shape name x0 y0 x1 y1
    if {$orient eq "MX"} {
      lassign [list [expr {$::row_height - $y1}] [expr {$::row_height - $y0}]] y0 y1
    }
    foreach offset $::offsets {
      if {$offset + $reach > $y0 && $offset - $reach < $y1} {
        lappend found [list $offset [expr {$x0 - $::m2_spacing}] [expr {$x1 + $::m2_spacing}]]
      }
    }
  }
  dict set ::footprints $master $orient $found
  return $found
}

proc clear_of_wires {master orient x y} {
  foreach item [footprint $master $orient] {
    lassign $item offset x0 x1
    set track [expr {$y + $offset}]
    if {![dict exists $::track_blocked $track]} {
      continue
    }
    foreach interval [dict get $::track_blocked $track] {
      if {[lindex $interval 0] < $x + $x1 && $x + $x0 < [lindex $interval 1]} {
        return 0
      }
    }
  }
  return 1
}

# Places for the cells of one cluster row on a row line, nearest to x. The
# cells go in order into the free sites of a stretch that one free M2 track
# spans, so that the tie net can run along that track over the cells in
# between. Returns the cost (distance of the cells' centre from x) and the
# cells' x positions, or nothing.
proc row_places {y x cells allowed} {
  set spans {}
  foreach row [dict get $::rows $y] {
    lappend spans [lrange $row 0 1]
  }
  set gaps [free_spans $spans [expr {[dict exists $::cell_blocked $y] ? [dict get $::cell_blocked $y] : {}}]]
  set origin [lindex $spans 0 0]
  set best ""
  set orient [lindex [dict get $::rows $y] 0 2]
  foreach offset [dict get $allowed $orient] {
    set track [expr {$y + $offset}]
    set taken [expr {[dict exists $::track_blocked $track] ? [dict get $::track_blocked $track] : {}}]
    foreach span [free_spans $spans $taken] {
      lassign $span a b
      if {$b - $a < $::group_width || $b < $x - $::search || $a > $x + $::search} {
        continue
      }
      set inside {}
      foreach gap $gaps {
        set low [expr {max([lindex $gap 0], $a)}]
        set low [expr {$origin + int(ceil(($low - $origin) / double($::site_width))) * $::site_width}]
        set high [expr {min([lindex $gap 1], $b)}]
        if {$high > $low && $high > $x - $::search && $low < $x + $::search} {
          lappend inside [list $low $high]
        }
      }
      for {set first 0} {$first < [llength $inside]} {incr first} {
        set places {}
        set index $first
        lassign [lindex $inside $index] cursor high
        foreach cell $cells {
          set width [lindex $cell 3]
          set master [$::db findMaster [lindex $cell 2]]
          while {$index < [llength $inside]} {
            if {$cursor + $width > $high} {
              incr index
              lassign [lindex $inside $index] cursor high
            } elseif {![clear_of_wires $master $orient $cursor $y]} {
              incr cursor $::site_width
            } else {
              break
            }
          }
          if {$index >= [llength $inside]} {
            break
          }
          lappend places $cursor
          incr cursor $width
        }
        if {[llength $places] < [llength $cells]} {
          break
        }
        set centre [expr {([lindex $places 0] + $cursor) / 2}]
        set cost [expr {abs($centre - $x) + ($cursor - [lindex $places 0])}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $places $track [lindex $places 0] $cursor]
        }
      }
    }
  }
  return $best
}

# The row line whose places for a group are nearest to a point.
proc nearest_group {x y reach cells allowed} {
  set best ""
  foreach row_y [lsort -integer [dict keys $::rows]] {
    set centre [expr {$row_y + $::row_height / 2}]
    if {abs($centre - $y) > $reach} {
      continue
    }
    set found [row_places $row_y $x $cells $allowed]
    if {$found eq ""} {
      continue
    }
    set cost [expr {[lindex $found 0] + 2 * abs($centre - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [concat [list $cost $row_y] [lrange $found 1 end]]
    }
  }
  return [lrange $best 1 end]
}

# CLUSTER POINTS
# Columns are the centres of equal parts of an area, no wider than the
# pitch. Rows run from the area's lower to its upper edge in equal steps.
# Each point takes the nearest free window.
set windows {}
set dropped 0
foreach area [spare_areas $block] {
  lassign $area x0 x1 y0 y1 pitch_x pitch_y
  set columns [expr {max(1, int(ceil(($x1 - $x0) / ($pitch_x * $dbu))))}]
  set lines [expr {max(1, int(ceil(($y1 - $y0) / ($pitch_y * $dbu))))}]
  set reach [expr {round(min($pitch_x, $pitch_y) * $dbu / 2)}]
  set ::search $reach
  for {set line 0} {$line <= $lines} {incr line} {
    if {$y0 == $y1 && $line > 0} {
      break
    }
    set y [expr {round($y0 + $line * ($y1 - $y0) / double($lines))}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / double($columns))}]
      set placed {}
      foreach cells $groups allowed $group_tracks {
        set found [nearest_group $x $y $reach $cells $allowed]
        if {$found eq ""} {
          break
        }
        lassign $found row_y places track left right
        lappend placed [list $row_y $places $track]
        set orient [lindex [dict get $rows $row_y] 0 2]
        foreach cell $cells place $places {
          block_cells $place $row_y [expr {$place + [lindex $cell 3]}] [expr {$row_y + 1}]
          foreach item [footprint [$db findMaster [lindex $cell 2]] $orient] {
            lassign $item offset low high
            dict lappend track_blocked [expr {$row_y + $offset}] [list [expr {$place + $low}] [expr {$place + $high}]]
          }
        }
        dict lappend track_blocked $track [list [expr {$left - $m2_spacing}] [expr {$right + $m2_spacing}]]
      }
      if {[llength $placed] < [llength $groups]} {
        incr dropped
        continue
      }
      lappend windows [list $placed $x $y]
    }
  }
}
puts "Spares: [llength $windows] clusters, $dropped grid points without free places"

# BEFORE
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [$inst getLocation]
}

# CELLS AND TIE NETS
# Every input of a spare, the flops' clock and scan pins too, is held low by
# the tie cell of its row. Outputs stay open, so that a later change only
# cuts a tie and adds wires. Spares are never sized or removed.
set added {}
set tie_nets {}
set tie_routes {}
set by_type {}
set cluster 0
foreach window $windows {
  set prefix [format spare_c%02d $cluster]
  foreach cells $groups group [lindex $window 0] {
    lassign $group y places track
    set orient [lindex [dict get $rows $y] 0 2]
    set tie_net [odb::dbNet_create $block ${prefix}_low_[lindex $cells 0 1]]
    foreach cell $cells x $places {
      lassign $cell type index master width
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${type}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && $type eq "tie")} {
          $iterm connect $tie_net
        }
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend added $inst
      dict incr by_type $master
    }
    $tie_net setDoNotTouch 1
    lappend tie_nets $tie_net
    lappend tie_routes [list $tie_net $track]
  }
  incr cluster
}
puts "Spares: [llength $added] cells, [llength $tie_nets] tie nets"

# DECAP AND FILLER CELLS
# Those under a cluster are taken out, and the fill stage closes the gaps.
set spare_boxes {}
foreach inst $added {
  set box [$inst getBBox]
  dict lappend spare_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $spare_boxes [$box yMin]]} {
    continue
  }
  foreach span [dict get $spare_boxes [$box yMin]] {
    if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
      lappend taken [list [$inst getName] $master [expr {[[$inst getMaster] getWidth] / $site_width}]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
global_connect
check_placement
puts "Spares: [llength $taken] decap and filler cells taken"

set moved {}
dict for {name location} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} {
    lappend moved $name
  }
}

# TIE ROUTES
# Each tie net is drawn by hand: one M2 wire along its track and a via down
# to every pin that meets the track on M1. The router is not run, so no
# other wire of the released layout moves.
foreach route $tie_routes {
  lassign $route net track
  set left ""
  set right ""
  set vias {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] cell_x cell_y
    set local_y [expr {[$inst getOrient] eq "MX" ? [$master getHeight] - ($track - $cell_y) : $track - $cell_y}]
    set access [pin_access $master [[$iterm getMTerm] getName] $local_y]
    if {$access eq ""} {
      error "Spares: [$inst getName]/[[$iterm getMTerm] getName] does not meet track $track"
    }
    if {[lindex $access 0] eq "via"} {
      set x [expr {$cell_x + [lindex $access 1]}]
      lappend vias $x
      set ends [list $x $x]
    } else {
      set ends [list [expr {$cell_x + [lindex $access 1]}] [expr {$cell_x + [lindex $access 2]}]]
    }
    foreach x $ends {
      set left [expr {$left eq "" ? $x : min($left, $x)}]
      set right [expr {$right eq "" ? $x : max($right, $x)}]
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m2 ROUTED
  $encoder addPoint $left $track
  $encoder addPoint $right $track
  foreach x $vias {
    $encoder newPath $m2 ROUTED
    $encoder addPoint $x $track
    $encoder addTechVia $via12
  }
  $encoder end
}

set drc_report $results/13_eco_drc.rpt
drt::check_drc -output_file $drc_report
set violations [count_violations $drc_report]
puts "Router violations: $violations"
if {$violations > 0} {
  error "Spares: $violations violations after the tie routes, see $drc_report"
}
write_stage 13_eco

# CHANGE REPORT
set report [open $results/13_eco_changes.rpt w]
puts $report "clusters [llength $windows]"
puts $report "cells_added [llength $added]"
dict for {master count} $by_type {
  puts $report "cells_added $master $count"
}
set decaps 0
set decap_sites 0
foreach item $taken {
  if {[string match DECAP* [lindex $item 1]]} {
    incr decaps
    incr decap_sites [lindex $item 2]
  }
}
puts $report "decaps_taken $decaps ($decap_sites sites)"
puts $report "fillers_taken [expr {[llength $taken] - $decaps}]"
puts $report "cells_moved [llength $moved]"
puts $report "tie_nets [llength $tie_nets]"
puts $report "router_violations $violations"
set index 0
foreach window $windows {
  lassign $window placed x y
  set rows_used [lsort -integer -unique [lmap group $placed {lindex $group 0}]]
  puts $report [format "cluster spare_c%02d grid point %.3f %.3f, rows %.3f to %.3f" $index \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {[lindex $rows_used 0] / double($dbu)}] [expr {[lindex $rows_used end] / double($dbu)}]]
  incr index
}
foreach cell $added {
  lassign [$cell getLocation] x y
  puts $report [format "added %s %s %.3f %.3f" [$cell getName] [[$cell getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach item $taken {
  puts $report "taken [lindex $item 0] [lindex $item 1]"
}
foreach name $moved {
  puts $report "moved $name"
}
foreach net $tie_nets {
  puts $report "routed [$net getName]"
}
close $report

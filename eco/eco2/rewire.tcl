source [file join [file dirname [info script]] .. .. flow corners.tcl]

# REWIRING OF SPARES ON THE RELEASED TOP
# Pins are moved between nets as the connection table lists them. A spare
# input leaves its tie net, whose via onto that pin is removed and whose M2
# wire is cut back to the pins that stay. A net that only gains pins keeps
# its wires, and the routing step adds a branch from each new pin. Every
# other net that loses a pin, and every new net, loses its wires and is
# drawn again whole. No cell is added, removed, moved or resized.
lappend slow_libs {*}$::env(BLOCK_SLOW_LIBS)
lappend fast_libs {*}$::env(BLOCK_FAST_LIBS)
read_corners_stage start
set block [ord::get_db_block]

proc find_iterm {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "ECO: no cell $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on $instance"
  }
  return $iterm
}

# CONNECTION TABLE
# Every net that a row names is looked up before the first pin moves.
set rows {}
set channel [open [file join [file dirname [info script]] connections.tsv]]
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] instance pin target
  if {[string match "new *" $target]} {
    set name [lindex $target 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  } else {
    set split [string last / $target]
    set net [[find_iterm [string range $target 0 [expr {$split - 1}]] [string range $target [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "ECO: no net on $target"
    }
  }
  lappend rows [list [find_iterm $instance $pin] $net]
}
close $channel

# PIN MOVES
# Spares and their tie nets are dont_touch, so each is released for its
# edit and held again after it.
set touched {}
set cut {}
set gained {}
foreach row $rows {
  lassign $row iterm net
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    dict set touched [$old getName] $old
    lappend cut "$name [$old getName]"
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict lappend gained [$net getName] $name
  dict set touched [$net getName] $net
  puts "ECO: $name [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# TIE NETS
# The wire is drawn again from its own shapes: the M2 run between the
# outermost vias that stay, and those vias.
set m2 [[ord::get_db_tech] findLayer M2]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set tie_vias_removed {}
set ties {}
set routed {}
set branches {}
set lost [lsort -unique [lmap item $cut {lindex $item 1}]]
dict for {name net} $touched {
  if {![string match spare_c*_low_* $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL" && $name ni $lost} {
      lappend branches [concat $name [dict get $gained $name]]
      continue
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend routed $name
    continue
  }
  lappend ties $name
  set kept {}
  set track ""
  set via ""
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set track [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set left [expr {[$shape xMin] + [$m2 getWidth] / 2}]
      set right [expr {[$shape xMax] - [$m2 getWidth] / 2}]
      continue
    }
    set via [$shape getTechVia]
    lassign [$shape getViaXY] x y
    set on_pin 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set on_pin 1
      }
    }
    if {$on_pin} {
      lappend kept $x
    } else {
      lappend tie_vias_removed [format "%s %.3f %.3f" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  odb::dbWire_destroy [$net getWire]

  # A pin that meets the track by its own M2 shape keeps the run over it.
  set ends $kept
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set has_via 0
    foreach x $kept {
      if {[$box xMin] <= $x && $x <= [$box xMax]} {
        set has_via 1
      }
    }
    if {!$has_via && [$box yMin] <= $track && $track <= [$box yMax]} {
      lappend ends [expr {max($left, [$box xMin])}] [expr {min($right, [$box xMax])}]
    }
  }
  if {[llength $ends] < 2} {
    error "ECO: tie net $name keeps fewer than two pins on its track"
  }
  set ends [lsort -integer $ends]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m2 ROUTED
  $encoder addPoint [lindex $ends 0] $track
  $encoder addPoint [lindex $ends end] $track
  foreach x $kept {
    $encoder newPath $m2 ROUTED
    $encoder addPoint $x $track
    $encoder addTechVia $via
  }
  $encoder end
}

write_stage 13_rewire

# CHANGE LIST
set report [open $results/13_rewire.rpt w]
foreach item $cut {
  puts $report "cut $item"
}
foreach item $tie_vias_removed {
  puts $report "tie_via_removed $item"
}
foreach name $ties {
  puts $report "tie_net $name"
}
foreach name $routed {
  puts $report "route $name"
}
foreach branch $branches {
  puts $report "branch [join $branch]"
}
close $report
puts "ECO: [llength $rows] pins moved, [llength $tie_vias_removed] tie vias removed, [llength $ties] tie nets cut back, [llength $routed] nets to route, [llength $branches] nets to branch"

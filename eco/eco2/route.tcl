source [file join [file dirname [info script]] .. .. flow platform.tcl]

# ROUTING OF THE REWIRED NETS
# A scratch session from the rewired DEF. Every other net near the change
# becomes a special net whose shapes are fixed, so the router draws only
# the listed nets, on the layers that the plan allows, and moves nothing
# else. Their wires are then spliced into the rewired DEF.
#
# A net that keeps its wires gets a branch: a net of its own from the new
# pins to a pin drawn on the nearest point of the old wire on the plan's
# layers. The old wire stays as fixed shapes of the branch.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(REWIRED_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set route_nets {}
set branch_nets {}
set channel [open $::env(REWIRE_REPORT)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "route"} {
    lappend route_nets [lindex $line 1]
  } elseif {[lindex $line 0] eq "branch"} {
    dict set branch_nets [lindex $line 1] [lrange $line 2 end]
  }
}
close $channel
lassign [split $::env(ROUTE_LAYERS) -] bottom top
set tech [ord::get_db_tech]
set allowed {}
for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
  lappend allowed [$tech findRoutingLayer $level]
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

# The shapes of a wire as special wires of a net, which the router keeps.
proc fix_wire {wire net} {
  set swire [odb::dbSWire_create $net ROUTED]
  $::iterator begin $wire
  while {[$::iterator next $::shape]} {
    if {[$::shape isVia]} {
      lassign [$::shape getViaXY] x y
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
    }
  }
}

# BRANCHES
# The anchor is the point of the old wire nearest to the new pins, on a
# wire of the allowed layers.
set branch_pairs {}
dict for {name pins} $branch_nets {
  set net [$block findNet $name]
  set x 0
  set y 0
  set iterms {}
  foreach pin $pins {
    set split [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    lappend iterms $iterm
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }
  # An anchor stays two pitches clear of the wire's own vias, so that the
  # branch's via never lands on one of them.
  set vias {}
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lappend vias [$shape getViaXY]
    }
  }
  set best ""
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set layer [$shape getTechLayer]
    if {[$shape isVia] || $layer ni $allowed} {
      continue
    }
    set half [expr {[$layer getWidth] / 2}]
    set clear [expr {2 * [$layer getPitch]}]
    set low_x [expr {[$shape xMin] + $half}]
    set high_x [expr {[$shape xMax] - $half}]
    set low_y [expr {[$shape yMin] + $half}]
    set high_y [expr {[$shape yMax] - $half}]
    set candidates [list [list [expr {min(max($x, $low_x), $high_x)}] [expr {min(max($y, $low_y), $high_y)}]]]
    foreach via $vias {
      lassign $via via_x via_y
      foreach step [list -$clear $clear] {
        lappend candidates [list [expr {min(max($via_x + $step, $low_x), $high_x)}] [expr {min(max($y, $low_y), $high_y)}]]
        lappend candidates [list [expr {min(max($x, $low_x), $high_x)}] [expr {min(max($via_y + $step, $low_y), $high_y)}]]
      }
    }
    foreach candidate $candidates {
      lassign $candidate anchor_x anchor_y
      set free 1
      foreach via $vias {
        lassign $via via_x via_y
        if {abs($via_x - $anchor_x) < $clear && abs($via_y - $anchor_y) < $clear} {
          set free 0
        }
      }
      set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
      if {$free && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $layer $anchor_x $anchor_y $half]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: net $name has no wire on $::env(ROUTE_LAYERS) for a branch"
  }
  lassign $best distance layer anchor_x anchor_y half
  set branch [odb::dbNet_create $block ${name}_branch]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch ${name}_anchor]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$anchor_x - $half}] [expr {$anchor_y - $half}] [expr {$anchor_x + $half}] [expr {$anchor_y + $half}]
  $bpin setPlacementStatus FIRM

  # The old wire goes over to the branch as fixed shapes, so that no other
  # net's branch runs over it.
  fix_wire [$net getWire] $branch
  odb::dbWire_destroy [$net getWire]
  lappend route_nets [$branch getName]
  lappend branch_pairs [list $name [$branch getName]]
  puts [format "ECO: branch of %s from %d pins to %s at %.3f %.3f um" $name [llength $iterms] [$layer getName] \
    [expr {$anchor_x / double([$block getDefUnits])}] [expr {$anchor_y / double([$block getDefUnits])}]]
}
set channel [open $::env(ROUTED_DEF).branches w]
foreach pair $branch_pairs {
  puts $channel [join $pair]
}
close $channel

# WINDOW
# The pins of the listed nets, with a margin that covers any detour.
set margin [expr {round($::env(ROUTE_MARGIN_UM) * $dbu)}]
set window ""
foreach name $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$window eq ""} {
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $window x0 y0 x1 y1
      set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts [format "ECO: routing window %.2f %.2f %.2f %.2f um" {*}[lmap value $window {expr {$value / double($dbu)}}]]

# FIXED NETS
# Wires inside the window become special wires of their own net. Wires
# outside it are dropped, since the scratch session writes back only the
# listed nets.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $route_nets} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  lassign $window x0 y0 x1 y1
  if {$box ne "NULL" && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
    fix_wire $wire $net
    incr held
  }
  odb::dbWire_destroy $wire
}
puts "ECO: $held nets held in the window"

# ROUTES
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(ROUTED_DEF).drc.rpt -verbose 1
write_def $::env(ROUTED_DEF)

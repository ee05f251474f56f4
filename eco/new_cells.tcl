# NEW CELLS ON A ROUTED DATABASE
# Shared by the functional ECOs from ECO 3 on. ECO 1 keeps its own copy of
# these steps, because its script is part of release 1.1 as built.

# Worst slack of each scene in ps.
proc worst_slacks {} {
  set found {}
  foreach scene {func_slow shift_slow func_fast shift_fast} {
    foreach kind {max min} {
      dict set found $scene.$kind [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $kind]}]]
    }
  }
  return $found
}

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

proc note_net {net} {
  if {$net ni $::changed_nets} {
    lappend ::changed_nets $net
  }
}

proc add_cell {name master connections} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict for {pin net} $connections {
    [$cell findITerm $pin] connect $net
    note_net $net
  }
  lappend ::added $cell
  return $cell
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc overlaps {box other} {
  return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}

# Decap and filler cells hold every free site, so they are taken out. Each
# new cell starts at its anchor cell where it has one, else at the centre of
# the placed cells on its nets, and is legalized with every other cell
# locked. Decaps and fillers that the new cells leave free are put back as
# they were, and the fill stage closes the gaps. Returns the names of the
# decaps and fillers taken.
proc place_new_cells {anchors} {
  set fillers {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
      lappend fillers [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }

  # Cells that read only other new cells follow them, so the cells are
  # started in passes.
  set waiting $::added
  set located {}
  while {[llength $waiting]} {
    set next {}
    foreach cell $waiting {
      if {[dict exists $anchors $cell]} {
        $cell setLocation {*}[[dict get $anchors $cell] getLocation]
        $cell setPlacementStatus PLACED
        lappend located $cell
        continue
      }
      set x 0
      set y 0
      set count 0
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst ne $cell && ($inst ni $::added || $inst in $located)} {
            set box [$inst getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      if {$count == 0} {
        lappend next $cell
        continue
      }
      $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
      $cell setPlacementStatus PLACED
      lappend located $cell
    }
    if {[llength $next] == [llength $waiting]} {
      error "ECO: [llength $next] cells have no placed neighbour"
    }
    set waiting $next
  }

  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $::added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set restored 0
  set taken {}
  foreach filler $fillers {
    lassign $filler name master location orient
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $cell setOrient $orient
    $cell setLocation {*}$location
    set free 1
    foreach new $::added {
      if {[overlaps [$cell getBBox] [$new getBBox]]} {
        set free 0
        break
      }
    }
    if {$free} {
      $cell setPlacementStatus PLACED
      incr restored
    } else {
      odb::dbInst_destroy $cell
      lappend taken $name
    }
  }

  # A start database read from DEF carries no connection rules, so the
  # supply pins of the new and restored cells need them set again.
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
  puts "ECO: $restored decap and filler cells put back, [llength $taken] taken by new cells"
  return $taken
}

# Names of the cells of the start database that stand elsewhere now.
proc moved_cells {cells_before} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getLocation] ne [dict get $cells_before $name]} {
      lappend moved $name
    }
  }
  return $moved
}

# The changed nets lose their wires, and the router lays only those again.
# Returns the router's violation count.
proc reroute_changed_nets {drc_report} {
  foreach net $::changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  global_connect
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
  return [count_violations $drc_report]
}

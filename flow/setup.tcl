set design   $::env(DESIGN_NAME)
set results  $::env(RESULTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/$design/settings.tcl

# A speed grade changes some settings of the level.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $flow_dir/$design/settings_$::env(FLOW_GRADE).tcl
}

# PLATFORM VIEWS
source $flow_dir/platform.tcl
set platform $platform_dir
set cell_libs $slow_libs
if {[info exists ::env(BLOCK_LEFS)]} {
  lappend macro_lefs {*}$::env(BLOCK_LEFS)
}
if {[info exists ::env(BLOCK_LIBS)]} {
  lappend macro_libs {*}$::env(BLOCK_LIBS)
}

# SCAN FLOPS
# Mux-scan twin of each plain flop, with the same drive and output phase.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

proc read_libraries {} {
  foreach lib [concat $::cell_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc read_netlist {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::design
  read_sdc $::env(SDC_FILE)
  set_dont_use $::dont_use_cells
}

proc read_stage {stage} {
  read_libraries
  read_db $::results/$stage.odb
  read_sdc $::env(SDC_FILE)
  set_dont_use $::dont_use_cells
  source $::wire_rc_tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc write_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

# Instances by master name, so that no script depends on generated names.
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc bits {port first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# PIN PLACES
# Free places for pins along a stretch of an edge, every few tracks of each
# layer, leaving out tracks that the NoC owns.
proc pin_slots {layers low high} {
  set block [ord::get_db_block]
  set found {}
  foreach name $layers {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [$grid getGridPatternX 0] origin count step
    } else {
      lassign [$grid getGridPatternY 0] origin count step
    }
    for {set track 0} {$track < $count} {incr track $::pin_spacing_tracks} {
      if {[info exists ::noc_layer] && $name eq $::noc_layer && $track % $::noc_track_step == $::noc_track_phase} {
        continue
      }
      set position [um [expr {$origin + $track * $step}]]
      if {$position > $low && $position < $high} {
        lappend found [list $position $name]
      }
    }
  }
  return [lsort -real -index 0 $found]
}

# Spreads the pins evenly, in the order given, over the free places.
proc place_group {edge layers low high pins} {
  set die [[ord::get_db_block] getDieArea]
  set places [pin_slots $layers $low $high]
  set count [llength $pins]
  if {$count > [llength $places]} {
    error "$count pins do not fit $edge $low-$high ([llength $places] places)"
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $places [expr {int(($index + 0.5) * [llength $places] / $count)}]] position layer
    switch $edge {
      north { set location [list $position [um [$die yMax]]] }
      south { set location [list $position [um [$die yMin]]] }
      west  { set location [list [um [$die xMin]] $position] }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location -force_to_die_boundary
  }
}

proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

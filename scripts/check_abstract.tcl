#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
  puts stderr "usage: check_abstract.tcl LEF DEF"
  exit 2
}
lassign $argv lef_file def_file
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/platform.tcl
source $flow_dir/eca_top/settings.tcl
set supply_layers {M8 M9}

proc fail {message} {
  puts "Top abstract: FAIL, $message"
  exit 1
}

# NOC LAYER RULES
set channel [open $tech_lef]
set tech [read $channel]
close $channel
if {![regexp "\nLAYER $noc_layer\n(.*?)\nEND $noc_layer" $tech - rules]
    || ![regexp {\n\s*WIDTH ([0-9.]+)} $rules - width]
    || ![regexp {\n\s*SPACING ([0-9.]+)} $rules - spacing]} {
  fail "no width or spacing of $noc_layer in $tech_lef"
}

# TRACK GRID
# Only the header of the DEF is read, up to its components.
set units 0
set tracks {}
set die {}
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    UNITS      { set units [lindex $words 3] }
    DIEAREA    { set die [lmap index {2 3 6 7} { lindex $words $index }] }
    COMPONENTS { break }
    TRACKS {
      if {[lindex $words 1] eq "X" && [lindex $words 8] eq $noc_layer} {
        set tracks [lmap index {2 4 6} { lindex $words $index }]
      }
    }
  }
}
close $channel
if {!$units || ![llength $tracks] || ![llength $die]} {
  fail "$def_file has no units, die or X tracks on $noc_layer"
}
lassign $tracks origin count step
lassign $die die_left die_bottom die_right die_top
set keep_out [expr {round(($width / 2 + $spacing) * $units)}]

# ABSTRACT
# Pins by use and by the layers of their shapes, and the rectangles of the
# NoC layer's obstruction in database units.
set size {}
set uses [dict create]
set pin_layers [dict create]
set obstructions {}
set supply_obstructions [dict create]
set pin_boxes [dict create]
set pin ""
set layer ""
set in_obs 0
set channel [open $lef_file]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE  { set size [list [lindex $words 1] [lindex $words 3]] }
    PIN   { set pin [lindex $words 1] }
    USE   { if {$pin ne ""} { dict set uses $pin [lindex $words 1] } }
    OBS   { set in_obs 1 }
    LAYER { set layer [lindex $words 1] }
    RECT {
      set box [lmap value [lrange $words 1 4] { expr {round($value * $units)} }]
      if {$in_obs && $layer eq $noc_layer} {
        lappend obstructions $box
      } elseif {$in_obs && $layer in $supply_layers} {
        dict lappend supply_obstructions $layer $box
      } elseif {!$in_obs && $pin ne ""} {
        dict set pin_layers $pin $layer 1
        dict lappend pin_boxes $layer $box
      }
    }
    END {
      if {[lindex $words 1] eq $pin} { set pin "" }
      if {$in_obs && [llength $words] == 1} { set in_obs 0 }
    }
  }
}
close $channel

set die_size [list [expr {($die_right - $die_left) / double($units)}] [expr {($die_top - $die_bottom) / double($units)}]]
if {[llength $size] != 2 || abs([lindex $size 0] - [lindex $die_size 0]) > 0.001
    || abs([lindex $size 1] - [lindex $die_size 1]) > 0.001} {
  fail "size $size differs from the die $die_size"
}

# NOC TRACKS
# A NoC track is free where no obstruction of its layer comes within half a
# minimum width and one spacing of its centre. Every other track must lie
# under an obstruction as tall as the outline.
proc reserved {track} {
  expr {$track % $::noc_track_step == $::noc_track_phase}
}

set blocked [dict create]
set covered [dict create]
foreach box $obstructions {
  lassign $box x1 y1 x2 y2
  set low [expr {max(0, int(floor(double($x1 - $keep_out - $origin) / $step)))}]
  set high [expr {min($count - 1, int(ceil(double($x2 + $keep_out - $origin) / $step)))}]
  for {set track $low} {$track <= $high} {incr track} {
    set x [expr {$origin + $track * $step}]
    if {[reserved $track]} {
      if {$x - $keep_out < $x2 && $x + $keep_out > $x1} { dict set blocked $track 1 }
    } elseif {$x1 <= $x && $x <= $x2 && $y1 <= $die_bottom && $y2 >= $die_top} {
      dict set covered $track 1
    }
  }
}
set reserved_count 0
for {set track 0} {$track < $count} {incr track} {
  if {[reserved $track]} { incr reserved_count }
}

# REPORT
set faults {}
if {[dict size $blocked]} {
  set first [lindex [lsort -integer [dict keys $blocked]] 0]
  lappend faults "[dict size $blocked] of $reserved_count NoC tracks under $noc_layer OBS, the first at x = [expr {($origin + $first * $step) / double($units)}] um"
}
set free_count [expr {$count - $reserved_count}]
if {[dict size $covered] != $free_count} {
  lappend faults "[expr {$free_count - [dict size $covered]}] of $free_count other $noc_layer tracks not under OBS"
}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $uses $name] || [dict get $uses $name] ne $use} {
    lappend faults "no pin $name with USE $use"
    continue
  }
  foreach supply_layer $supply_layers {
    if {![dict exists $pin_layers $name $supply_layer]} {
      lappend faults "pin $name has no shape on $supply_layer"
    }
  }
}
# SUPPLY LAYERS
# Between the straps each supply layer is obstructed, and no obstruction
# covers a strap.
set supply_figures {}
foreach supply_layer $supply_layers {
  if {![dict exists $supply_obstructions $supply_layer]} {
    lappend faults "no OBS on $supply_layer between the straps"
    continue
  }
  set boxes [dict get $supply_obstructions $supply_layer]
  set pins [expr {[dict exists $pin_boxes $supply_layer] ? [dict get $pin_boxes $supply_layer] : {}}]
  set overlaps 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach pin_box $pins {
      lassign $pin_box px1 py1 px2 py2
      if {$x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} { incr overlaps }
    }
  }
  if {$overlaps} {
    lappend faults "$overlaps $supply_layer OBS overlap supply pins"
  }
  lappend supply_figures "[llength $boxes] $supply_layer gaps under OBS"
}

set figures "$reserved_count NoC tracks open, $free_count other tracks under [llength $obstructions] $noc_layer strips, VDD and VSS on $supply_layers, [join $supply_figures {, }]"
if {[llength $faults]} {
  fail [join $faults ", "]
}
puts "Top abstract: PASS, $figures"

source [file join [file dirname [info script]] setup.tcl]

set final $::env(FINAL)
set abstract $::env(ABSTRACT_LEF)
set plain $::env(PLAIN_LEF)
read_db $final.odb

# The tool's abstract blocks every layer in use over the whole outline. It
# is rewritten below for the NoC layer and the supply layers.
write_abstract_lef -bloat_occupied_layers $plain

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set supply_layers {M8 M9}

# NOC STRIPS
# A NoC wire of minimum width on its track needs the track centre plus half
# that width and one spacing on each side, so the obstruction stops there.
set layer [$tech findLayer $noc_layer]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set keep_out [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set strips {}
set left [$die xMin]
for {set track $noc_track_phase} {$track < $count} {incr track $noc_track_step} {
  set x [expr {$origin + $track * $step}]
  if {$x - $keep_out > $left} {
    lappend strips [list $left [expr {$x - $keep_out}]]
  }
  set left [expr {$x + $keep_out}]
}
if {$left < [$die xMax]} {
  lappend strips [list $left [$die xMax]]
}
puts "NoC strips: [llength $strips] $noc_layer obstructions around [expr {($count - $noc_track_phase + $noc_track_step - 1) / $noc_track_step}] open tracks"

# SUPPLY PINS
# Signals stop at M7, so only the supply straps lie on M8 and M9. They
# become the ports of VDD and VSS, and the gaps between them are
# obstructions, so that the chip reaches the straps only from above.
set supply_pins {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set use [dict get {POWER POWER GROUND GROUND} [$net getSigType]]
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name in $supply_layers} {
        dict lappend shapes $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach layer_name $supply_layers {
    if {![dict exists $shapes $layer_name]} {
      error "$name has no strap on $layer_name"
    }
  }
  lappend supply_pins $name $use $shapes
}

# Gaps between the straps of a layer, across their direction, as boxes
# the height or width of the outline.
proc strap_gaps {layer_name} {
  global supply_pins die tech
  set vertical [expr {[[$tech findLayer $layer_name] getDirection] eq "VERTICAL"}]
  set spans {}
  foreach {name use shapes} $supply_pins {
    foreach box [dict get $shapes $layer_name] {
      lassign $box x1 y1 x2 y2
      lappend spans [expr {$vertical ? [list $x1 $x2] : [list $y1 $y2]}]
    }
  }
  set low [expr {$vertical ? [$die xMin] : [$die yMin]}]
  set high [expr {$vertical ? [$die xMax] : [$die yMax]}]
  set gaps {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$start > $low} {
      lappend gaps [list $low $start]
    }
    set low [expr {max($low, $end)}]
  }
  if {$low < $high} {
    lappend gaps [list $low $high]
  }
  set boxes {}
  foreach gap $gaps {
    lassign $gap start end
    if {$vertical} {
      lappend boxes [list $start [$die yMin] $end [$die yMax]]
    } else {
      lappend boxes [list [$die xMin] $start [$die xMax] $end]
    }
  }
  return $boxes
}

proc rect {box} {
  format "        RECT  %s %s %s %s ;" {*}[lmap value $box { um $value }]
}

# REWRITE
set input [open $plain]
set output [open $abstract w]
set skip_pin ""
set obs_layer ""
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {$skip_pin ne ""} {
    if {$words eq [list END $skip_pin]} { set skip_pin "" }
    continue
  }
  if {[lindex $words 0] eq "PIN" && [lindex $words 1] in {VDD VSS}} {
    set skip_pin [lindex $words 1]
    continue
  }
  if {$words eq "OBS"} {
    foreach {name use shapes} $supply_pins {
      puts $output "  PIN $name"
      puts $output "    DIRECTION INOUT ;"
      puts $output "    USE $use ;"
      puts $output "    PORT"
      dict for {layer_name boxes} $shapes {
        puts $output "      LAYER $layer_name ;"
        foreach box $boxes { puts $output [rect $box] }
      }
      puts $output "    END"
      puts $output "  END $name"
    }
    set obs_layer OBS
  }
  if {$obs_layer ne "" && [lindex $words 0] eq "LAYER"} {
    set obs_layer [lindex $words 1]
    if {$obs_layer in $supply_layers} continue
    puts $output $line
    if {$obs_layer eq $noc_layer} {
      foreach strip $strips {
        lassign $strip x1 x2
        puts $output [rect [list $x1 [$die yMin] $x2 [$die yMax]]]
      }
    }
    continue
  }
  if {[lindex $words 0] eq "RECT" && ($obs_layer eq $noc_layer || $obs_layer in $supply_layers)} continue
  if {$words eq "END" && $obs_layer ne ""} {
    foreach layer_name $supply_layers {
      puts $output "      LAYER $layer_name ;"
      foreach box [strap_gaps $layer_name] { puts $output [rect $box] }
    }
    set obs_layer ""
  }
  puts $output $line
}
close $input
close $output

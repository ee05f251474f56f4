#!/usr/bin/env tclsh

if {[llength $argv] != 1} {
  puts stderr "usage: check_noc_tracks.tcl DEF"
  exit 2
}
set def_file [lindex $argv 0]
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/platform.tcl
source $flow_dir/eca_top/settings.tcl

proc fail {message} {
  puts "NoC tracks: FAIL, $message"
  exit 1
}

proc count {number noun} {
  expr {$number == 1 ? "$number $noun" : "$number ${noun}s"}
}

# TECHNOLOGY
# Width and spacing of the NoC layer, and the layers and NoC layer shapes of
# every fixed via, in microns.
set lef_width {}
set lef_spacing {}
set via_layers [dict create]
set lef_via_shapes [dict create]
set channel [open $tech_lef]
set layer_block ""
set via_block ""
set via_layer ""
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    LAYER {
      if {$via_block ne ""} {
        set via_layer [lindex $words 1]
        dict lappend via_layers $via_block $via_layer
      } elseif {$layer_block eq "" && [llength $words] == 2} {
        set layer_block [lindex $words 1]
      }
    }
    VIA {
      set via_block [lindex $words 1]
    }
    END {
      if {[lindex $words 1] eq $layer_block} { set layer_block "" }
      if {[lindex $words 1] eq $via_block} { set via_block "" }
    }
    WIDTH {
      if {$layer_block eq $noc_layer && $lef_width eq ""} { set lef_width [lindex $words 1] }
    }
    SPACING {
      if {$layer_block eq $noc_layer && $lef_spacing eq ""} { set lef_spacing [lindex $words 1] }
    }
    RECT {
      if {$via_block ne "" && $via_layer eq $noc_layer} {
        dict lappend lef_via_shapes $via_block [lrange $words 1 4]
      }
    }
  }
}
close $channel
if {$lef_width eq "" || $lef_spacing eq ""} {
  fail "no width or spacing of $noc_layer in $tech_lef"
}

# VIAS
# The fixed vias in database units, then the DEF's own, given by shapes or
# by a via rule's cut array.
set vias [dict create]

proc read_vias {statements} {
  global vias via_layers lef_via_shapes units noc_layer
  dict for {name shapes} $lef_via_shapes {
    foreach shape $shapes {
      dict lappend vias $name [lmap value $shape { expr {round($value * $units)} }]
    }
  }
  foreach text $statements {
    set words [regexp -all -inline {\S+} $text]
    set name [lindex $words 1]
    if {[lsearch -exact $words VIARULE] < 0} {
      set layers {}
      foreach {- layer} [regexp -all -inline {RECT (\S+)} $text] { lappend layers $layer }
      dict set via_layers $name [lsort -unique $layers]
      foreach {- x1 y1 x2 y2} [regexp -all -inline "RECT $noc_layer \\( (\\S+) (\\S+) \\) \\( (\\S+) (\\S+) \\)" $text] {
        dict lappend vias $name [list $x1 $y1 $x2 $y2]
      }
      continue
    }
    set values [dict create ORIGIN {0 0} OFFSET {0 0 0 0}]
    foreach key {CUTSIZE LAYERS CUTSPACING ENCLOSURE ROWCOL ORIGIN OFFSET} size {2 3 2 4 2 2 4} {
      set at [lsearch -exact $words $key]
      if {$at >= 0} { dict set values $key [lrange $words $at+1 $at+$size] }
    }
    dict set via_layers $name [dict get $values LAYERS]
    lassign [dict get $values CUTSIZE] cut_x cut_y
    lassign [dict get $values CUTSPACING] space_x space_y
    lassign [dict get $values ROWCOL] rows columns
    lassign [dict get $values ORIGIN] origin_x origin_y
    set array_x [expr {$columns * $cut_x + ($columns - 1) * $space_x}]
    set array_y [expr {$rows * $cut_y + ($rows - 1) * $space_y}]
    foreach layer [lmap index {0 2} { lindex [dict get $values LAYERS] $index }] side {0 1} {
      if {$layer ne $noc_layer} continue
      lassign [lrange [dict get $values ENCLOSURE] [expr {2 * $side}] [expr {2 * $side + 1}]] enclose_x enclose_y
      lassign [lrange [dict get $values OFFSET] [expr {2 * $side}] [expr {2 * $side + 1}]] offset_x offset_y
      set centre_x [expr {$origin_x + $offset_x}]
      set centre_y [expr {$origin_y + $offset_y}]
      set half_x [expr {$array_x / 2.0 + $enclose_x}]
      set half_y [expr {$array_y / 2.0 + $enclose_y}]
      dict lappend vias $name [list [expr {$centre_x - $half_x}] [expr {$centre_y - $half_y}] \
                                    [expr {$centre_x + $half_x}] [expr {$centre_y + $half_y}]]
    }
  }
}

# DEF SECTIONS
# Statements are read whole, up to the semicolon that ends a line. Of the
# nets, only those with a wire or via on the NoC layer are kept.
set units 0
set die {}
set tracks {}
set section ""
set statement ""
set sections [dict create VIAS {} NONDEFAULTRULES {} PINS {} BLOCKAGES {} SPECIALNETS {} NETS {}]
set vias_read 0

# Nets are kept by the NoC layer's name or by a via with a shape on it,
# since a via line names only the via's lower layer.
proc keep_vias {statements} {
  read_vias $statements
  set names [lmap name [dict keys $::vias] { regsub -all {\W} $name {\\&} }]
  set ::noc_pattern " ([join [concat $::noc_layer $names] |]) "
  set ::vias_read 1
}

set channel [open $def_file]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {$section eq ""} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      UNITS   { set units [lindex $words 3] }
      DIEAREA { set die [list [lindex $words 3] [lindex $words 7]] }
      TRACKS {
        if {[lindex $words 1] eq "X" && [lindex $words 8] eq $noc_layer} {
          set tracks [list [lindex $words 2] [lindex $words 4] [lindex $words 6]]
        }
      }
      default {
        if {[dict exists $sections [lindex $words 0]]} { set section [lindex $words 0] }
        if {$section ni {"" VIAS} && !$vias_read} { keep_vias {} }
      }
    }
    continue
  }
  if {$line eq "END $section"} {
    if {$section eq "VIAS"} {
      keep_vias [dict get $sections VIAS]
    }
    set section ""
    continue
  }
  append statement " " $line
  if {[string index $line end] ne ";"} continue
  if {$section ne "NETS" || [regexp $noc_pattern $statement]} {
    dict lappend sections $section $statement
  }
  set statement ""
}
close $channel

if {!$units} { fail "$def_file has no UNITS" }
if {![llength $tracks]} { fail "$def_file has no X tracks on $noc_layer" }
lassign $tracks track_origin track_count track_step
lassign $die die_bottom die_top
set dbu_width   [expr {round($lef_width * $units)}]
set dbu_spacing [expr {round($lef_spacing * $units)}]
set keep_out    [expr {$dbu_width / 2 + $dbu_spacing}]

# Widths of the non-default rules on the NoC layer.
set rules [dict create]
foreach text [dict get $sections NONDEFAULTRULES] {
  set words [regexp -all -inline {\S+} $text]
  set at [lsearch -exact $words $noc_layer]
  if {$at >= 0 && [lindex $words $at+1] eq "WIDTH"} {
    dict set rules [lindex $words 1] [lindex $words $at+2]
  }
}

# SHAPES
# Every shape on the NoC layer becomes {x1 y1 x2 y2 kind name}.
set shapes {}
set special_vias {}

proc orient {x y orientation} {
  switch -- $orientation {
    N  { list $x $y }
    S  { list [expr {-$x}] [expr {-$y}] }
    W  { list [expr {-$y}] $x }
    E  { list $y [expr {-$x}] }
    FN { list [expr {-$x}] $y }
    FS { list $x [expr {-$y}] }
    FW { list $y $x }
    FE { list [expr {-$y}] [expr {-$x}] }
    default { error "unknown orientation $orientation" }
  }
}

proc place_box {box x y orientation} {
  lassign $box x1 y1 x2 y2
  lassign [orient $x1 $y1 $orientation] ax ay
  lassign [orient $x2 $y2 $orientation] bx by
  list [expr {min($ax, $bx) + $x}] [expr {min($ay, $by) + $y}] [expr {max($ax, $bx) + $x}] [expr {max($ay, $by) + $y}]
}

proc add_via {name x y orientation kind net} {
  if {![dict exists $::vias $name]} return
  foreach box [dict get $::vias $name] {
    lappend ::shapes [concat [place_box $box $x $y $orientation] [list $kind $net]]
  }
}

proc add_segment {from to width extension kind net} {
  lassign $from x1 y1 end1
  lassign $to x2 y2 end2
  if {$end1 eq ""} { set end1 $extension }
  if {$end2 eq ""} { set end2 $extension }
  set half [expr {$width / 2.0}]
  if {$x1 == $x2} {
    if {$y1 > $y2} { lassign [list $y2 $y1 $end2 $end1] y1 y2 end1 end2 }
    lappend ::shapes [list [expr {$x1 - $half}] [expr {$y1 - $end1}] [expr {$x1 + $half}] [expr {$y2 + $end2}] $kind $net]
  } else {
    if {$x1 > $x2} { lassign [list $x2 $x1 $end2 $end1] x1 x2 end1 end2 }
    lappend ::shapes [list [expr {$x1 - $end1}] [expr {$y1 - $half}] [expr {$x2 + $end2}] [expr {$y1 + $half}] $kind $net]
  }
}

# Routing paths of one net. A path is a layer, for special wiring a width,
# and points, vias and offset rectangles. A via takes the path on to its
# other metal layer. Regular wires extend half their width past each point,
# special wires end flush.
proc read_paths {words kind net special rule} {
  global noc_layer dbu_width rules
  set count [llength $words]
  set index 0
  while {$index < $count} {
    set word [lindex $words $index]
    incr index
    if {$word ni {ROUTED FIXED COVER NOSHIELD NEW SHIELD}} continue
    if {$word eq "SHIELD"} { incr index }
    set layer [lindex $words $index]
    incr index
    if {$special} {
      set width [lindex $words $index]
      incr index
    } elseif {$rule ne "" && [dict exists $rules $rule]} {
      set width [dict get $rules $rule]
    } else {
      set width $dbu_width
    }
    set extension [expr {$special ? 0 : $width / 2.0}]
    set previous {}
    while {$index < $count} {
      set word [lindex $words $index]
      if {$word eq "NEW" || $word eq ";"} break
      if {$word eq "+"} {
        if {[lindex $words $index+1] ni {SHAPE STYLE MASK}} break
        incr index 3
        continue
      }
      switch -- $word {
        TAPER {
          set width $dbu_width
          set extension [expr {$width / 2.0}]
          incr index
        }
        TAPERRULE {
          set taper_rule [lindex $words $index+1]
          set width [expr {[dict exists $rules $taper_rule] ? [dict get $rules $taper_rule] : $dbu_width}]
          set extension [expr {$width / 2.0}]
          incr index 2
        }
        STYLE - MASK {
          incr index 2
        }
        ( {
          set close [lsearch -exact -start $index $words )]
          set point [lrange $words $index+1 $close-1]
          if {[lindex $point 0] eq "*"} { lset point 0 [lindex $previous 0] }
          if {[lindex $point 1] eq "*"} { lset point 1 [lindex $previous 1] }
          if {[llength $previous] && $layer eq $noc_layer} {
            add_segment $previous $point $width $extension $kind $net
          }
          set previous $point
          set index [expr {$close + 1}]
        }
        RECT {
          lassign [lrange $words $index+2 $index+5] x1 y1 x2 y2
          lassign $previous x y
          if {$layer eq $noc_layer} {
            lappend ::shapes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $kind $net]
          }
          incr index 7
        }
        VIRTUAL {
          set previous [lrange $words $index+2 $index+3]
          incr index 5
        }
        default {
          incr index
          set orientation N
          if {[lindex $words $index] in {N S E W FN FS FE FW}} {
            set orientation [lindex $words $index]
            incr index
          }
          set columns 1
          set rows 1
          set step_x 0
          set step_y 0
          if {[lindex $words $index] eq "DO"} {
            lassign [lrange $words $index+1 $index+6] columns - rows - step_x step_y
            incr index 7
          }
          lassign $previous x y
          for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
              set via_x [expr {$x + $column * $step_x}]
              set via_y [expr {$y + $row * $step_y}]
              add_via $word $via_x $via_y $orientation $kind $net
              if {$special} { lappend ::special_vias [list $word $via_x $via_y $net] }
            }
          }
          if {[dict exists $::via_layers $word]} {
            set metals [lsearch -all -inline -regexp [dict get $::via_layers $word] {^M\d+$}]
            if {[llength $metals] == 2} {
              set layer [lindex $metals [expr {[lindex $metals 0] eq $layer}]]
            }
          }
        }
      }
    }
  }
}

foreach text [dict get $sections SPECIALNETS] {
  set words [regexp -all -inline {\S+} $text]
  set net [lindex $words 1]
  read_paths $words power $net 1 ""
  foreach at [lsearch -all -exact $words RECT] {
    if {[lindex $words $at-1] eq "+" && [lindex $words $at+1] eq $noc_layer} {
      lassign [lrange $words $at+2 $at+9] - x1 y1 - - x2 y2 -
      lappend shapes [list $x1 $y1 $x2 $y2 power $net]
    }
  }
  if {[regexp "POLYGON $noc_layer " $text]} {
    fail "$net has a polygon on $noc_layer, which this check does not read"
  }
}

foreach text [dict get $sections NETS] {
  set words [regexp -all -inline {\S+} $text]
  set rule ""
  set at [lsearch -exact $words NONDEFAULTRULE]
  if {$at >= 0} { set rule [lindex $words $at+1] }
  read_paths $words signal [lindex $words 1] 0 $rule
}

# Pin shapes, each port placed by its own point and orientation.
foreach text [dict get $sections PINS] {
  set words [regexp -all -inline {\S+} $text]
  set pin [lindex $words 1]
  set boxes {}
  set pin_vias {}
  set count [llength $words]
  for {set index 1} {$index < $count} {incr index} {
    if {[lindex $words $index-1] ne "+"} continue
    switch -- [lindex $words $index] {
      PORT {
        set boxes {}
        set pin_vias {}
      }
      LAYER {
        set open [lsearch -exact -start $index $words (]
        if {[lindex $words $index+1] eq $noc_layer} {
          lappend boxes [lmap offset {1 2 5 6} { lindex $words $open+$offset }]
        }
      }
      POLYGON {
        if {[lindex $words $index+1] eq $noc_layer} {
          fail "pin $pin has a polygon on $noc_layer, which this check does not read"
        }
      }
      VIA {
        lappend pin_vias [lmap offset {1 3 4} { lindex $words $index+$offset }]
      }
      PLACED - FIXED - COVER {
        lassign [lrange $words $index+2 $index+3] x y
        set orientation [lindex $words $index+5]
        foreach box $boxes {
          lappend shapes [concat [place_box $box $x $y $orientation] [list pin $pin]]
        }
        foreach via $pin_vias {
          lassign $via name via_x via_y
          lassign [orient $via_x $via_y $orientation] via_x via_y
          add_via $name [expr {$x + $via_x}] [expr {$y + $via_y}] $orientation pin $pin
        }
        set boxes {}
        set pin_vias {}
      }
    }
  }
}

# RESERVED TRACKS
# Track k is the NoC's where k mod step is the phase. Its wire path is the
# track centre with half a minimum width and a minimum spacing to each side.
proc reserved {track} {
  expr {$track % $::noc_track_step == $::noc_track_phase}
}

proc centre {track} {
  expr {$::track_origin + $track * $::track_step}
}

set reserved_tracks 0
for {set track 0} {$track < $track_count} {incr track} {
  if {[reserved $track]} { incr reserved_tracks }
}
if {!$reserved_tracks} { fail "no reserved $noc_layer track" }

# A reserved track counts as blocked where an obstruction covers its centre
# over the whole die height.
set blocked [dict create]
foreach text [dict get $sections BLOCKAGES] {
  set words [regexp -all -inline {\S+} $text]
  if {[lindex $words 1] ne "LAYER" || [lindex $words 2] ne $noc_layer} continue
  foreach at [lsearch -all -exact $words RECT] {
    lassign [lmap offset {2 3 6 7} { lindex $words $at+$offset }] x1 y1 x2 y2
    if {min($y1, $y2) > $die_bottom || max($y1, $y2) < $die_top} continue
    set track [expr {max(0, int(ceil(double(min($x1, $x2) - $track_origin) / $track_step)))}]
    for {} {$track < $track_count && [centre $track] <= max($x1, $x2)} {incr track} {
      if {[reserved $track]} { dict set blocked $track 1 }
    }
  }
}

# VIOLATIONS AND USED TRACKS
# A shape violates where it overlaps a reserved wire path. Abutting its edge
# is legal, since that is a minimum spacing to a minimum NoC wire.
set violations {}
set used [dict create]
set kinds [dict create signal 0 power 0 pin 0]
foreach shape $shapes {
  lassign $shape x1 y1 x2 y2 kind name
  set low  [expr {max(0, int(floor(double($x1 - $keep_out - $track_origin) / $track_step)))}]
  set high [expr {min($track_count - 1, int(ceil(double($x2 + $keep_out - $track_origin) / $track_step)))}]
  set hits {}
  for {set track $low} {$track <= $high} {incr track} {
    set x [centre $track]
    if {[reserved $track]} {
      if {$x - $keep_out < $x2 && $x + $keep_out > $x1} { lappend hits $track }
    } elseif {$x1 < $x && $x < $x2} {
      dict set used $track 1
    }
  }
  if {[llength $hits]} {
    lappend violations [list $kind $name $x1 $y1 $x2 $y2 [lindex $hits 0]]
    dict incr kinds $kind
  }
}

# POWER STACKS
# A stack is a V6 via and a V7 via of one net at one point.
set lower [dict create]
set upper [dict create]
foreach via $special_vias {
  lassign $via name x y net
  set layers [expr {[dict exists $via_layers $name] ? [dict get $via_layers $name] : {}}]
  if {"V6" in $layers} { dict set lower [list $net $x $y] 1 }
  if {"V7" in $layers} { dict set upper [list $net $x $y] 1 }
}
set stacks 0
set stacks_free 0
foreach point [dict keys $lower] {
  if {![dict exists $upper $point]} continue
  incr stacks
  set offset [expr {[lindex $point 1] - $track_origin}]
  if {$offset % $track_step == 0 && ![reserved [expr {$offset / $track_step}]]} { incr stacks_free }
}

# REPORT
proc microns {value} {
  format %.3f [expr {$value / double($::units)}]
}

puts "Design: $def_file"
puts "Track grid: $track_count $noc_layer tracks from x = [microns $track_origin] um at a pitch of [microns $track_step] um"
puts "Reserved: one track in $noc_track_step from track $noc_track_phase, $reserved_tracks tracks, [dict size $blocked] of them blocked in the DEF"
puts "Wire path: track centre +- [microns $keep_out] um (half of $lef_width um plus $lef_spacing um)"
puts "Top-level shapes on $noc_layer: [llength $shapes]"
puts "Free tracks used: [dict size $used] of [expr {$track_count - $reserved_tracks}]"
puts "Power stacks from M6 to M8: $stacks, $stacks_free of them on free tracks"
puts "Violations: [llength $violations] (signal [dict get $kinds signal], power [dict get $kinds power], pin [dict get $kinds pin])"
foreach violation [lrange $violations 0 19] {
  lassign $violation kind name x1 y1 x2 y2 track
  puts [format "  %s %s (%s %s) (%s %s) on reserved track %d at x = %s um" $kind $name \
    [microns $x1] [microns $y1] [microns $x2] [microns $y2] $track [microns [centre $track]]]
}

set faults {}
if {[llength $violations]} {
  lappend faults "[count [llength $violations] shape] on reserved tracks"
}
if {[dict size $blocked] != $reserved_tracks} {
  lappend faults "[count [expr {$reserved_tracks - [dict size $blocked]}] {reserved track}] not blocked"
}
if {$stacks != $stacks_free} {
  lappend faults "[count [expr {$stacks - $stacks_free}] {power stack}] off the free tracks"
}
set figures "$reserved_tracks reserved tracks, [dict size $used] free tracks used, [count [llength $violations] violation], $stacks_free of $stacks power stacks on free tracks"
if {[llength $faults]} {
  fail "[join $faults {, }]; $figures"
}
puts "NoC tracks: PASS, $figures"

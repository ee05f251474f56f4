set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/platform.tcl
package require json

set level  $::env(PATHS_LEVEL)     ;# eca_slice, eca_top or flat
if {$level ni {eca_slice eca_top flat}} { error "PATHS_LEVEL is eca_slice, eca_top or flat, not $level" }
set mode   $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set count  3
if {[info exists ::env(PATHS_COUNT)]} { set count $::env(PATHS_COUNT) }
set layouts build/pnr
if {[info exists ::env(PNR_DIR)]} { set layouts $::env(PNR_DIR) }
set reports $::env(PATHS_DIR)/$level/$mode/$corner
file mkdir $reports $::env(PATHS_DIR)/liberty

# LIBRARIES
# As in the flat timing check, the clock gates' arc conditions are dropped
# from a copy of each SEQ library, because OpenSTA passes no clock edge
# through a gate whose enable or test enable is held at 1 by case analysis.
foreach lib [concat [corner_libs $corner] $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set copy $::env(PATHS_DIR)/liberty/[file tail $lib]
    if {![file exists $copy]} {
      set channel [open $lib]
      set text [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} [read $channel] {}]
      close $channel
      set channel [open $copy.[pid] w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $copy.[pid] $copy
    }
    set lib $copy
  }
  read_liberty $lib
}
if {$level eq "eca_top"} {
  read_liberty $layouts/eca_slice/views/eca_slice_$corner.lib
}

# PLACES
# Name, master and box in um of every instance of a level, taken from its
# database. The flat session has no database and reads both levels' files.
proc write_places {file} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set channel [open $file w]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $channel [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
      [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]] "\t"]
  }
  close $channel
}

proc read_places {file {prefix ""} {dx 0} {dy 0}} {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name master x0 y0 x1 y1
    set ::places($prefix$name) [list $master [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
  }
  close $channel
}

# PARASITICS
# Sign-off's own extraction of the corner by default, so that slacks can be
# set beside its reports. PATHS_PARASITICS=flow takes the layout's SPEF.
set parasitics signoff
if {[info exists ::env(PATHS_PARASITICS)]} { set parasitics $::env(PATHS_PARASITICS) }
proc spef_of {level} {
  if {$::parasitics eq "flow"} { return $::layouts/$level/14_final.spef }
  return build/signoff/$level/parasitics/$::corner.spef
}

# LAYOUT
if {$level eq "flat"} {
  read_verilog $layouts/eca_top/14_final.v
  read_verilog $layouts/eca_slice/14_final.v
  link_design eca_top
  read_spef [spef_of eca_top]
  set slices [get_cells -filter "ref_name == eca_slice" *]
  foreach slice $slices {
    read_spef -path [get_full_name $slice] [spef_of eca_slice]
  }

  # Slices stand in R0, so a slice cell's place is its slice origin plus
  # its own place in the slice.
  read_places $::env(PATHS_DIR)/eca_top/places.tsv
  foreach slice $slices {
    set name [get_full_name $slice]
    lassign $::places($name) master x0 y0
    read_places $::env(PATHS_DIR)/eca_slice/places.tsv $name/ $x0 $y0
  }
  set sdc constraints/eca_top.sdc
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {$level eq "eca_top"} {
    read_lef $layouts/eca_slice/views/eca_slice.lef
  }
  read_def $layouts/$level/14_final.def
  read_spef [spef_of $level]
  write_places $::env(PATHS_DIR)/$level/places.tsv
  read_places $::env(PATHS_DIR)/$level/places.tsv
  set sdc constraints/$level.sdc
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc
set_propagated_clock [all_clocks]

# FLOORPLAN REGIONS
# Drawn from the macros: SRAM columns and port strips in a slice, and the
# west column, slice array, channels and strips in the top. Names under a
# prefix are a slice's own places, in its own coordinates.
proc boxes_of {pattern {prefix ""}} {
  set boxes {}
  foreach name [array names ::places $prefix*] {
    if {$prefix eq "" && [regexp {[/:]} $name]} continue
    lassign $::places($name) master x0 y0 x1 y1
    if {[string match $pattern $master]} {
      lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
  }
  return $boxes
}
if {$level eq "flat"} {
  read_places $::env(PATHS_DIR)/eca_slice/places.tsv slice:
  set srams [boxes_of fakeram_* slice:]
} else {
  set srams [boxes_of fakeram_*]
}
set slice_boxes [boxes_of eca_slice]

proc slice_region {x y} {
  set low Inf
  set high -Inf
  set west -Inf
  set east Inf
  set middle [expr {([tcl::mathfunc::min {*}[lmap box $::srams {lindex $box 1}]] \
    + [tcl::mathfunc::max {*}[lmap box $::srams {lindex $box 3}]]) / 2}]
  foreach box $::srams {
    lassign $box name x0 y0 x1 y1
    set low [expr {min($low, $y0)}]
    set high [expr {max($high, $y1)}]
    if {$x0 < $middle} { set west [expr {max($west, $x1)}] } else { set east [expr {min($east, $x0)}] }
  }
  set side ""
  if {$x <= $west + 2} { set side "west" } elseif {$x >= $east - 2} { set side "east" }
  if {$y < $low} { return [string trim "south strip $side"] }
  if {$y > $high} { return [string trim "north strip $side"] }
  if {$side ne ""} { return "$side SRAM column" }
  return "between the SRAM columns"
}

proc top_region {x y} {
  foreach box $::slice_boxes {
    lassign $box name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $name }
  }
  set west [tcl::mathfunc::min {*}[lmap box $::slice_boxes {lindex $box 1}]]
  set south [tcl::mathfunc::min {*}[lmap box $::slice_boxes {lindex $box 2}]]
  set north [tcl::mathfunc::max {*}[lmap box $::slice_boxes {lindex $box 4}]]
  if {$x < $west} { return "west column" }
  if {$y < $south} { return "south port strip" }
  if {$y > $north} { return "north port strip" }
  return "channel between the slices"
}

# A pin's own place where the timer gives it, else its cell's middle.
proc place_of {instance {point {}}} {
  if {![info exists ::places($instance)]} { return [list - - port] }
  lassign $::places($instance) master x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[dict exists $point x]} {
    set x [expr {[dict get $point x] * 1e6}]
    set y [expr {[dict get $point y] * 1e6}]
  }
  if {$::level eq "eca_slice"} {
    set where [slice_region $x $y]
  } else {
    set where [top_region $x $y]
    if {[regexp {^(u_slice\d)/} $instance -> slice]} {
      lassign $::places($slice) master sx sy
      set where "$slice, [slice_region [expr {$x - $sx}] [expr {$y - $sy}]]"
    }
  }
  return [list [format %.2f $x] [format %.2f $y] $where]
}

# PATH LISTS
# Each query is written in full as text and as JSON, and its paths go to
# the summary as tables of their cell stages and places. A stage's delay is
# the cell's own, from its input pin to its output, and a launching flop's
# counts from its clock pin.
proc cell_stages {path} {
  set stages {}
  set previous 0.0
  set driven 0.0
  if {[dict exists $path source_clock_path]} {
    set previous [dict get [lindex [dict get $path source_clock_path] end] arrival]
    set driven $previous
  }
  foreach point [dict get $path source_path] {
    set instance [dict get $point instance]
    set arrival [dict get $point arrival]
    if {$instance eq ""} {
      set driven $arrival
    } elseif {[dict exists $point capacitance]} {
      lappend stages [list $instance [dict get $point cell] [dict get $point pin] \
        [expr {($arrival - $previous) * 1e12}] [expr {($previous - $driven) * 1e12}] $point]
      set driven $arrival
    }
    set previous $arrival
  }
  set wire [expr {($previous - $driven) * 1e12}]
  return [list $stages $wire]
}

proc path_table {channel path} {
  lassign [cell_stages $path] stages wire
  set depth [llength $stages]
  set logic 0
  foreach stage $stages {
    if {[lindex $stage 2] eq [dict get $path startpoint]} {
      incr depth -1
    } elseif {![regexp {^(BUF|HB|INV)} [lindex $stage 1]]} {
      incr logic
    }
  }
  puts $channel [format "%.1f ps  %s to %s, depth %d, %d of them logic" \
    [expr {[dict get $path slack] * 1e12}] [dict get $path startpoint] [dict get $path endpoint] $depth $logic]
  puts $channel [format "    %9s %9s  %-56s %-24s %s" wire cell pin master place]
  foreach stage $stages {
    lassign $stage instance master pin delay wire_in point
    lassign [place_of $instance $point] x y where
    puts $channel [format "    %6.1f ps %6.1f ps  %-56s %-24s (%s, %s) %s" $wire_in $delay $pin $master $x $y $where]
  }
  set end [lindex [dict get $path source_path] end]
  if {[dict get $end instance] ne ""} {
    lassign [place_of [dict get $end instance] $end] x y where
    puts $channel [format "    %6.1f ps %9s  %-56s %-24s (%s, %s) %s" $wire end [dict get $end pin] [dict get $end cell] $x $y $where]
  }
  puts $channel ""
}

proc report_paths {name args} {
  report_checks {*}$args -sort_by_slack -digits 4 -fields {slew capacitance fanout input_pin} \
    > $::reports/$name.rpt
  report_checks {*}$args -sort_by_slack -format json > $::reports/$name.json
  set channel [open $::reports/$name.json]
  set checks [dict get [json::json2dict [read $channel]] checks]
  close $channel
  set summary [open $::reports/summary.txt a]
  puts $summary "$::level $::mode $::corner: $name"
  foreach path $checks {
    path_table $summary $path
  }
  puts $summary ""
  close $summary
}

# REPORTS
file delete $reports/summary.txt
report_paths setup -path_delay max -group_path_count $count
report_paths hold -path_delay min -group_path_count $count
report_paths port_hold -path_delay min -from [all_inputs] -group_path_count $count

# Live readies into the output stage, every endpoint they reach.
set readies [get_ports {chk_ready* pdl_ready*}]
report_paths ready -path_delay max -from $readies -group_path_count 1000 -endpoint_path_count 1

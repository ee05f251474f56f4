source [file join [file dirname [info script]] .. corners.tcl]

# SLICE TIMING VIEWS
# Each scene times the slices by the view of its own corner.
lappend slow_libs {*}$::env(BLOCK_SLOW_LIBS)
lappend fast_libs {*}$::env(BLOCK_FAST_LIBS)

read_corners_stage 9_check_placed

# Settings of the layout tool's own, which the make include gives.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  eval $::env(LAYOUT_SETTINGS)
}

estimate_parasitics -placement
read_constraints

set block [ord::get_db_block]

# PORT BUFFERS
# The stream nets that cross a slice row are held since the pin stage, so
# they keep the one buffer that it gave them.
buffer_ports -buffer_cell $port_buffer
detailed_placement

# CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own and
# balance the slices on their internal latency wherever its buffers fall.
# Both are taken off the clock here: the SRAMs hang on the register tree
# once it stands, and the slices get a trunk of their own.
set clock_port clk
set slice_clock_pin clk
set srams [instances_of $sram_master]
set slices [instances_of $slice_master]
set sram_gates {}
foreach inst $srams {
  set pin [$inst findITerm $sram_clock_pin]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne ""} {
    # An SRAM behind a clock gate of its own keeps it, and the gate takes
    # the place of the SRAM's buffer.
    [$pin getNet] setSigType CLOCK
    [$gate findITerm CLK] disconnect
    dict set sram_gates [$inst getName] $gate
  } else {
    $pin disconnect
  }
}
foreach inst $slices {
  [$inst findITerm $slice_clock_pin] disconnect
}

# REGISTER TREES
# Both clocks get a tree in the west column. The registers at the ports
# must lie within 30 ps of the mean clock arrival, so the builder may spend
# no more skew than that on timing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 30

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Leaf buffers of the ungated tree: buffers, reached from the clock port
# through buffers alone, that drive register clock pins.
proc register_leaf_buffers {port} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set leaves {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } elseif {$driver ne "" && [regexp {^(SDF|DFF)} [$master getName]]} {
        dict set leaves $driver 1
      }
    }
  }
  return [dict keys $leaves]
}

# SRAM CLOCK PINS
# As in the slice, each SRAM gets a buffer of its own at its pin, fed one
# level above the leaf buffer nearest the pin, to make up for the long wire
# from that level.
set leaves [register_leaf_buffers $clock_port]
if {![llength $leaves]} {
  error "no leaf of the $clock_port tree reaches a register"
}
set index 0
foreach inst $srams {
  set pin [$inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $leaf
      set nearest_gap $gap
    }
  }
  set feed [input_net $nearest]
  set parent [driver_of $feed]
  if {$parent ne ""} {
    set feed [input_net $parent]
  }
  if {[dict exists $sram_gates [$inst getName]]} {
    # The gate takes about 30 ps longer than a buffer, so it is fed a
    # level higher still.
    set parent [driver_of $feed]
    if {$parent ne ""} {
      set feed [input_net $parent]
    }
    set buffer [dict get $sram_gates [$inst getName]]
    $buffer swapMaster [[ord::get_db] findMaster $sram_gate_master]
    [$buffer findITerm CLK] connect $feed
  } else {
    set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s on %s, fed from %s, nearest leaf %s %.1f um away" \
    [$inst getName] [$buffer getName] [$feed getName] [$nearest getName] [um $nearest_gap]]
  incr index
}

# CLOCK TRUNK
# An H in the channels. The root stands beside the port, east of the SRAM
# column, and drives the middle of the row channel, halfway between the two
# columns of slice clock pins. From there equal arms run to a buffer beside
# each column of pins, which drives the pins of both its slices along the
# channel. A third arm, as long as the others, feeds the register tree of
# the west column, so that the registers share the trunk with the slices
# and follow them from corner to corner.
set trunk_cell   BUFx12_ASAP7_75t_L
set trunk_offset 3.0       ;# arm buffer to the slice clock pins, west of them, clear of the halo

set port_net [[$block findBTerm $clock_port] getNet]
set register_roots [lmap iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]

set columns {}
foreach inst $slices {
  lassign [[$inst findITerm $slice_clock_pin] getAvgXY] found x y
  dict lappend columns $x $inst
}
if {[dict size $columns] != 2} {
  error "slice clock pins stand in [dict size $columns] columns, not 2"
}
set pin_ys [lmap inst $slices {lindex [[$inst findITerm $slice_clock_pin] getAvgXY] 2}]
set arm_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set arm_xs [lmap x [lsort -integer [dict keys $columns]] {expr {$x - [dbu $trunk_offset]}}]
set middle_x [expr {([lindex $arm_xs 0] + [lindex $arm_xs 1]) / 2}]
set sram_east [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x [expr {$sram_east + [dbu [expr {$macro_halo + 0.5}]]}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_cells {}
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

set root_net [trunk_buffer clock_trunk_root $root_x $root_y $port_net]
set middle_net [trunk_buffer clock_trunk_middle $middle_x $arm_y $root_net]
foreach arm_x $arm_xs x [lsort -integer [dict keys $columns]] side {west east} {
  set arm_net [trunk_buffer clock_trunk_$side $arm_x $arm_y $middle_net]
  foreach inst [dict get $columns $x] {
    [$inst findITerm $slice_clock_pin] connect $arm_net
  }
}
set register_net [trunk_buffer clock_trunk_registers [lindex $arm_xs 0] $arm_y $middle_net]
foreach iterm $register_roots {
  $iterm disconnect
  $iterm connect $register_net
}
global_connect
detailed_placement
foreach inst $trunk_cells {
  lassign [$inst getLocation] x y
  puts [format "Clock trunk: %s at %.2f %.2f" [$inst getName] [um $x] [um $y]]
}

# LATENCY AT THE SLICES
# The slice's registers are clocked later than its clock pin by the tree
# inside it, which its timing view gives at each corner. Whichever side of
# the trunk is early is delayed until the slices' registers and the top's
# own line up at the slow corner.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin in $scene"
  }
  return [expr {($early + $late) / 2}]
}

# Midway between the slice's earliest and latest register, at the slew
# that reaches its clock pin.
proc slice_clock_delay {lib slew} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set tables [regexp -all -inline \
    {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text]
  if {[llength $tables] != 8} {
    error "$lib has no pair of clock tree paths"
  }
  set delays {}
  foreach {match side template values} $tables {
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set index 1} {$index < [llength $slews]} {incr index} {
      set high [lindex $slews $index]
      if {$slew <= $high} {
        set low [lindex $slews $index-1]
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set delay [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
        break
      }
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

set slice_lib(func_slow) [lindex $::env(BLOCK_SLOW_LIBS) 0]
set slice_lib(func_fast) [lindex $::env(BLOCK_FAST_LIBS) 0]

# Slice registers less the top's own, in the mean over the four slices.
proc report_slice_clocks {} {
  set gaps {}
  foreach scene {func_slow func_fast} {
    set registers [mean_clock_arrival $::clock_port $scene]
    set total 0.0
    foreach inst $::slices {
      set pin "[$inst getName]/$::slice_clock_pin"
      set arrival [clock_arrival $pin $scene]
      set inside [slice_clock_delay $::slice_lib($scene) [get_property [get_pins $pin] slew_max]]
      set total [expr {$total + $arrival + $inside - $registers}]
      puts [format "Slice clock %s %s: pin %.1f ps, inside %.1f, registers %.1f against %.1f at the top's" \
        $scene $pin $arrival $inside [expr {$arrival + $inside}] $registers]
    }
    dict set gaps $scene [expr {$total / [llength $::slices]}]
    puts [format "Slice clock %s: slice registers %+.1f ps from the top's" $scene [dict get $gaps $scene]]
  }
  return $gaps
}

# The gap is measured on global routes, which came within 8 ps of the
# routed layout, where placement estimates missed it by 11 ps.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
proc measure_slice_clocks {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  return [report_slice_clocks]
}

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set gap [dict get [measure_slice_clocks] func_slow]

# DELAY ON THE EARLY SIDE
# One buffer measures the step, the rest follow by count. The delay goes in
# front of the register tree, or in front of both slice arms alike.
set delay_cell BUFx4_ASAP7_75t_L
if {$gap >= 0} {
  set chains [list [lmap iterm $register_roots {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]]
} else {
  set chains [list [get_pins clock_trunk_west/A] [get_pins clock_trunk_east/A]]
}
set delay_cells {}
proc add_delay {} {
  set heads {}
  foreach loads $::chains {
    lassign [[[ord::get_db_block] findITerm [get_full_name [lindex $loads 0]]] getAvgXY] found x y
    set inst [insert_buffer -buffer_cell [get_lib_cells */$::delay_cell] -load_pins $loads \
      -location [list [um $x] [um $y]] -buffer_name clock_delay -net_name clock_delay]
    lappend ::delay_cells [[ord::get_db_block] findInst [get_full_name $inst]]
    lappend heads [get_pins -of_objects $inst -filter "direction == input"]
  }
  set ::chains $heads
  detailed_placement
}

set delays 0
if {abs($gap) > 8} {
  add_delay
  set step [expr {abs($gap - [dict get [measure_slice_clocks] func_slow])}]
  if {$step < 1} {
    error [format "a %s in front of the early side moved it by %.1f ps" $delay_cell $step]
  }
  set delays [expr {max(1, round(abs($gap) / $step))}]
  for {set index 1} {$index < $delays} {incr index} {
    add_delay
  }
  puts [format "Clock delay: %d %s, %.1f ps each, in front of the %s" $delays $delay_cell $step \
    [expr {$gap >= 0 ? "register tree" : "slice arms"}]]
}

# The trunk and the delay stay as built, and out of the repairs.
foreach inst [concat $trunk_cells $delay_cells] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# TIMING REPAIR
estimate_parasitics -placement
read_constraints
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 10_cts
measure_slice_clocks
write_stage 10_cts

source [file join [file dirname [info script]] corners.tcl]

read_corners_stage 9_check_placed
estimate_parasitics -placement
read_constraints

set block [ord::get_db_block]

# PORT BUFFERS
# Every port that switches must meet a buffer rather than logic. Placement
# leaves the ports bare, so the buffers go in here, ahead of the tree and
# of the repairs that size them.
buffer_ports -buffer_cell $port_buffer
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own,
# balanced apart from the registers that feed and read them. Their clock
# pins are taken off the clock here and hung on the register tree once it
# stands.
set srams [instances_of $sram_master]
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

# CLOCK TREE
# The registers at the ports must lie within 30 ps of the mean clock
# arrival, so the builder may spend no more skew than that on timing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 30

# Leaf buffers of the ungated tree: buffers, reached from the clock port
# through buffers alone, that drive register clock pins.
proc register_leaf_buffers {port} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set leaves {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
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

proc input_net {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The SRAM clock pin loads a leaf like 40 registers, so each SRAM gets a
# buffer of its own at its pin. The buffer is fed one level above the leaf
# buffer nearest the pin, because the wire to the pin is long and a feed at
# the leaf's own level clocked the SRAMs about 60 ps after the registers.
set clock_port clk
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
global_connect
detailed_placement

# TIMING REPAIR
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 10_cts
write_stage 10_cts

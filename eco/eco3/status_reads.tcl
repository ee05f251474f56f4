source [file join [file dirname [info script]] .. .. flow corners.tcl]
source [file join [file dirname [info script]] .. new_cells.tcl]

# STATUS READS IN A CORE RESET
# A read of STATUS, DEFER_HWM or a counter completes while the core is in
# reset and reads 0. The perform term of the AHB slave takes the snapshot
# flag ORed with the synchronized core reset, and a keep signal, low for a
# status word without a valid snapshot, is ANDed into the data input of
# every read data flop. No register, scan connection or clock cell changes.
lappend slow_libs {*}$::env(BLOCK_SLOW_LIBS)
lappend fast_libs {*}$::env(BLOCK_FAST_LIBS)

read_corners_stage start
set ::clock_tree_built 1
read_spef $results/start.spef
read_constraints
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  eval $::env(LAYOUT_SETTINGS)
}
set db [ord::get_db]
set block [ord::get_db_block]

# BEFORE
set before [worst_slacks]
puts "ECO before: $before"
set cells_before [cell_places]

# NETLIST EDITS
# The global router follows every edit from here on.
global_route -start_incremental
set added {}
set changed_nets {}

proc flop {name} {
  set inst [$::block findInst u_ahb_slave.$name]
  if {$inst eq "NULL"} {
    error "ECO: no cell u_ahb_slave.$name"
  }
  return $inst
}

proc inverted_output {name} {
  return [[[flop $name] findITerm QN] getNet]
}

# Input pins that a net reaches through buffers and inverters, each with
# 1 where the pin sees the net inverted.
proc loads_through_buffers {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $master -> kind]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      lappend loads {*}[loads_through_buffers $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

set flavor _ASAP7_75t_R

# PERFORM TERM
# The snapshot flag reaches its own next state, the perform term and a scan
# input. Every gate load other than the one that makes the flag's own next
# state moves to status_ready, the flag ORed with the core reset, or to its
# inverse where the load sees the flag inverted.
set valid_n [inverted_output {snapshot_valid$_DFF_P_}]
set core_down [inverted_output {u_core_up_sync.second_stage$_DFF_P_}]
set own_input [[[flop {snapshot_valid$_DFF_P_}] findITerm D] getNet]
set valid [new_net eco3_snapshot_valid]
add_cell eco3_valid INVx1$flavor [dict create A $valid_n Y $valid]
set ready [new_net eco3_status_ready]
add_cell eco3_ready OR2x2$flavor [dict create A $valid B $core_down Y $ready]
set ready_n {}

set moved_loads 0
foreach load [loads_through_buffers $valid_n 1] {
  lassign $load iterm inverted
  set cell [$iterm getInst]
  if {[lsearch -exact $added $cell] >= 0} {
    continue
  }
  set output [$cell findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq $own_input} {
    continue
  }
  if {$inverted} {
    if {$ready_n eq {}} {
      set ready_n [new_net eco3_status_ready_n]
      add_cell eco3_ready_n INVx1$flavor [dict create A $ready Y $ready_n]
    }
    set target $ready_n
  } else {
    set target $ready
  }
  note_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $target
  note_net $target
  incr moved_loads
}
if {$moved_loads == 0} {
  error "ECO: the snapshot flag reaches no perform term"
}
puts "ECO: $moved_loads perform loads moved"

# READ DATA
# keep is low for a status word (word 2 and up) while no snapshot is valid.
# The word flops' inverted outputs give the word decode with one NAND4.
set status_word [new_net eco3_status_word]
add_cell eco3_word_decode NAND4xp25$flavor [dict create \
  A [inverted_output {word_q[1]$_DFFE_PP_}] B [inverted_output {word_q[2]$_DFFE_PP_}] \
  C [inverted_output {word_q[3]$_DFFE_PP_}] D [inverted_output {word_q[4]$_DFFE_PP_}] Y $status_word]
set keep [new_net eco3_keep]
add_cell eco3_keep_gate NAND2xp5$flavor [dict create A $status_word B $valid_n Y $keep]

# Each read data flop takes its data ANDed with keep. Four buffers share the
# 32 gates, and each gate starts at its flop.
set data_gates {}
for {set group 0} {$group < 4} {incr group} {
  set branch [new_net eco3_keep_branch$group]
  add_cell eco3_keep_buffer$group BUFx2$flavor [dict create A $keep Y $branch]
  for {set bit [expr {8 * $group}]} {$bit < 8 * $group + 8} {incr bit} {
    set data_flop [flop "ahb_hrdata\[$bit\]\$_DFF_P_"]
    set data [$data_flop findITerm D]
    set word [$data getNet]
    set kept [new_net eco3_kept$bit]
    $data disconnect
    $data connect $kept
    note_net $word
    set gate [add_cell eco3_data_gate$bit AND2x2$flavor [dict create A $word B $branch Y $kept]]
    dict set data_gates $gate $data_flop
  }
}
puts "ECO: [llength $added] cells added, [llength $changed_nets] nets changed"

# PLACEMENT AND ROUTING
set taken [place_new_cells $data_gates]
set moved [moved_cells $cells_before]
set violations [reroute_changed_nets $results/13_eco_drc.rpt]
puts "Router violations: $violations"

write_stage 13_eco
read_extracted_parasitics $results/13_eco.spef
read_constraints
set after [worst_slacks]
puts "ECO after: $after"

# CHANGE REPORT
set report [open $results/13_eco_changes.rpt w]
puts $report "scene.check before_ps after_ps"
dict for {key value} $before {
  puts $report "$key $value [dict get $after $key]"
}
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $taken] (decap and filler cells)"
puts $report "cells_moved [llength $moved]"
puts $report "nets_rerouted [llength $changed_nets]"
puts $report "perform_loads_moved $moved_loads"
puts $report "router_violations $violations"
foreach cell $added {
  puts $report "added [$cell getName] [[$cell getMaster] getName] [$cell getLocation]"
}
foreach name $taken {
  puts $report "removed $name"
}
foreach name $moved {
  puts $report "moved $name"
}
foreach net $changed_nets {
  puts $report "rerouted [$net getName]"
}
close $report

report_stage 13_eco
report_checks -path_delay max -scenes {func_slow shift_slow} -digits 1 > $results/13_eco_setup.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -digits 1 > $results/13_eco_hold.rpt

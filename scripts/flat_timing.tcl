set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/platform.tcl
suppress_msg 1212 198

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_DIR)/$mode/$corner
set block   eca_slice
file mkdir $reports $::env(FLAT_DIR)/liberty

# LAYOUT VIEWS
# A whole sign-off run of a level leaves its own netlist and extraction of
# each corner. They are taken where that run read the same DEF as the
# layout timed here, and the flow's final netlist and SPEF otherwise. The
# flow extracts one SPEF for every corner, because the kit has one set of
# extraction rules.
proc level_views {run layout_dir} {
  set def $layout_dir/15_final.def
  set signoff_dir $::env(SIGNOFF_OUT)/$run
  set netlist $signoff_dir/layout/final.v
  set spef $signoff_dir/parasitics/$::corner.spef
  if {![file exists $def]} {
    error "$run: no layout $def"
  }
  if {$::env(FLAT_SOURCE) ne "flow" && [file exists $signoff_dir/report.json]
      && [file exists $netlist] && [file exists $spef]} {
    set channel [open $signoff_dir/report.json]
    set report [read $channel]
    close $channel
    set digest [lindex [exec sha256sum $def] 0]
    foreach {- name read_digest} [regexp -all -inline {"([^"]+\.def)": "([0-9a-f]+)"} $report] {
      if {$read_digest eq $digest} {
        return [list "sign-off extraction" $netlist $spef]
      }
    }
  }
  return [list "flow SPEF" $layout_dir/15_final.v $layout_dir/15_final.spef]
}

# Sign-off runs are named after their configurations (eca_top_eco1 for the
# ECO'd top, eca_slice_spares for the slice of release 1.2).
set top_run eca_top
if {[info exists ::env(TOP_RUN)]} {
  set top_run $::env(TOP_RUN)
}
set slice_run $block
if {[info exists ::env(SLICE_RUN)]} {
  set slice_run $::env(SLICE_RUN)
}
lassign [level_views $top_run $::env(TOP_LAYOUT_DIR)] top_source top_netlist top_spef
lassign [level_views $slice_run $::env(SLICE_LAYOUT_DIR)] slice_source slice_netlist slice_spef
if {[info exists ::env(SLICE_NETLIST)]} {
  set slice_netlist $::env(SLICE_NETLIST)
}
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $::env(SDC_FILE)] {
  if {![file exists $file]} { error "no file $file" }
}
puts "Top: $top_netlist, $top_spef ($top_source)"
puts "Slice: $slice_netlist, $slice_spef ($slice_source)"

# LIBRARIES
# One corner a session. OpenSTA passes no clock edge through a clock gate
# whose arc has a condition and whose enable or test enable is held at 1,
# so the gates' conditions are dropped from a copy of each SEQ library.
foreach lib [concat [corner_libs $corner] $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set copy $::env(FLAT_DIR)/liberty/[file tail $lib]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set channel [open $copy.[pid] w]
      puts -nonewline $channel [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {}]
      close $channel
      file rename -force $copy.[pid] $copy
    }
    set lib $copy
  }
  read_liberty $lib
}

# NETLISTS
# The slice's own netlist makes its instances hierarchical, so that every
# path through a slice is timed on its cells.
read_verilog $top_netlist
read_verilog $slice_netlist
link_design eca_top

set slices [get_cells -filter "ref_name == $block" *]
if {[llength $slices] != 4} {
  error "[llength $slices] instances of $block, not 4"
}
foreach slice $slices {
  if {[$slice is_leaf]} { error "[get_full_name $slice] is a leaf cell, not the netlist of $block" }
}

# Taps, fill and decaps have no timing view and stay black boxes. Any other
# cell without one would cut its paths.
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    set name [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} { lappend unknown $name }
  }
}
if {[llength $unknown]} {
  error "no timing view for [llength $unknown] cells, such as [lrange [lsort -unique $unknown] 0 4]"
}

# PARASITICS
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}

# The report lists drivers without parasitics. Those that drive no load
# (unused adder and SRAM outputs) are left out of the count.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set channel [open $reports/annotation.rpt]
set unannotated 0
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [[sta::find_pin $name] net]
  if {$net eq "NULL"} continue
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr unannotated
      break
    }
  }
  $pins finish
}
close $channel

# CONSTRAINTS
# The top's constraints of the mode, with the tree built, so that port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPORTS
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 -fields {slew capacitance input_pin} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 -fields {slew capacitance input_pin} > $reports/hold.rpt
report_check_types -violators > $reports/violators.rpt
check_setup -verbose > $reports/check_setup.rpt

# Slack and TNS in ns.
set figures {}
foreach side {max min} {
  foreach value [list [sta::worst_slack_cmd $side] [sta::total_negative_slack_cmd $side]] {
    lappend figures [format %.4f [expr {$value * 1e9}]]
  }
}
set channel [open $reports/result.tsv w]
puts $channel [join [list $mode $corner {*}$figures $unannotated $top_source $slice_source] "\t"]
close $channel
puts "Flat timing $mode $corner: setup [lindex $figures 0] ns (TNS [lindex $figures 1]), hold [lindex $figures 2] ns (TNS [lindex $figures 3]), $unannotated loaded nets unannotated"

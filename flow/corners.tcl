source [file join [file dirname [info script]] setup.tcl]

# From the clock tree on, every stage times setup at SS and hold at FF in
# one session. The SRAM has a typical view only, read at both corners.
set hold_margin 10          ;# ps, for the top's flat timing and extraction
set sram_clock_pin clk

proc read_corners_stage {stage} {
  define_corners slow fast
  foreach corner {slow fast} libs [list $::slow_libs $::fast_libs] {
    foreach lib [concat $libs $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::results/$stage.odb
  set_dont_use $::dont_use_cells
  source $::wire_rc_tcl
  # M5 in place of the platform's average clock wire, which is far more
  # resistive than the layers that the tree is routed on
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Both test controls are left free, so that hold repair also sees the shift
# paths. Once the tree is built, the port budgets count from the registers'
# mean clock arrival, so the constraints are read after the parasitics.
proc read_constraints {} {
  set ::env(FREE_TEST_CONTROLS) 1
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# STAGE REPORT
proc report_stage {stage} {
  puts "Stage $stage"
  report_checks -path_delay max -corner slow -format end -digits 1
  report_checks -path_delay min -corner fast -format end -digits 1
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_clock_skew -setup -corner slow -digits 1
    report_clock_skew -hold -corner fast -digits 1
    report_clock_latency -corner slow -digits 1
  }

  set cells 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr cells
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set row_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  puts [format "Cells: %d standard cells, %.0f um2, %.1f%% of %.0f um2 of rows" \
    $cells $cell_area [expr {100 * $cell_area / $row_area}] $row_area]
}

# EXTRACTION
# The kit has one set of extraction rules, read at both corners.
proc read_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Markers in a report of the router's checker.
proc count_violations {report} {
  if {![file exists $report]} {
    error "no report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

source [file join [file dirname [info script]] setup.tcl]

# From the clock tree on, every stage times both modes at SS and FF in one
# session: setup at SS and hold at both corners, since the skew of the tree
# is largest at SS. The SRAM has a typical view only, read at both corners.
set modes {func shift}
set hold_margin 10          ;# ps, for the top's flat timing and extraction
set sram_clock_pin clk
set sram_gate_master ICGx5_ASAP7_75t_L  ;# an SRAM's own clock gate, as strong as its buffer

proc read_corners_stage {stage} {
  foreach lib [concat $::slow_libs $::fast_libs $::macro_libs] {
    read_liberty $lib
  }
  read_db $::results/$stage.odb
  foreach mode $::modes {
    set_mode $mode
  }
  foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty [concat $::slow_libs $::macro_libs]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::fast_libs $::macro_libs]
  }
  set_mode [lindex $::modes 0]
  set_dont_use $::dont_use_cells
  source $::wire_rc_tcl
  # M5 in place of the platform's average clock wire, which is far more
  # resistive than the layers that the tree is routed on
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Both test controls are left free, so that the functional mode also times
# the shift paths. The shift mode adds the reset's hold check, which the
# functional mode leaves out. Once the tree is built, the port budgets count
# from the registers' mean clock arrival, so the constraints are read after
# the parasitics.
proc read_constraints {} {
  set ::env(FREE_TEST_CONTROLS) 1
  foreach mode $::modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::modes 0]
}

# STAGE REPORT
proc report_stage {stage} {
  puts "Stage $stage"
  report_checks -path_delay max -scenes func_slow -format end -digits 1
  foreach scene {func_fast shift_fast shift_slow} {
    report_checks -path_delay min -scenes $scene -format end -digits 1
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_clock_skew -setup -scenes func_slow -digits 1
    report_clock_skew -hold -scenes func_fast -digits 1
    report_clock_latency -scenes func_slow -digits 1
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
# The kit has one set of extraction rules, which serves every scene.
proc read_extracted_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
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

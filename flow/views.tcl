source [file join [file dirname [info script]] setup.tcl]

# One view a session: the abstract (VIEW=LEF) or the timing view of one
# corner (VIEW=SS, TT or FF). With several corners loaded, every view would
# take the slow corner's clock-to-output, which hides hold misses at the top.
set view $::env(VIEW)
set stage 15_final
set views $results/views

# LAYOUT VIEW
if {$view eq "LEF"} {
  read_db $results/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
} else {
  foreach lib [concat [corner_libs $view] $macro_libs] {
    read_liberty $lib
  }
  read_db $results/$stage.odb

  # TIMING VIEW
  # The kit has one set of extraction rules, so the final stage's parasitics
  # serve every corner. Both test controls stay free, so that the views also
  # hold the scan paths for the top's shift mode. The constraints come
  # without port drivers (PORT_DRIVERS=0), which would else be counted into
  # every arc.
  read_spef $results/$stage.spef

  set ::clock_tree_built 1
  set ::env(FREE_TEST_CONTROLS) 1
  read_sdc $::env(SDC_FILE)

  # Test mode stays at 0. Left free, the reset bypass gives arcs from rst_n
  # to the reset-gated valid and ready outputs, and the top would then see
  # its raw reset reach the registers behind them.
  set_case_analysis 0 [get_ports test_mode]
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
}

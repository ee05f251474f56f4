source [file join [file dirname [info script]] setup.tcl]

# One view a session: the two netlists (VIEW=NETLIST) or the timing view of
# one corner (VIEW=SS, TT or FF).
set view $::env(VIEW)
set final $::env(FINAL)
set views $::env(VIEW_DIR)

# NETLISTS
# The plain netlist leaves out taps, fillers and decaps. The LVS netlist
# keeps every cell with its supply pins.
if {$view eq "NETLIST"} {
  read_db $final.odb
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_lvs.v
} else {
  # TIMING VIEW
  # Functional mode, with scan enable and test mode held at 0 by the
  # constraints, so that no scan arc reaches the chip's timing. The
  # parasitics are the hand-off SPEF, which sign-off's extraction matches.
  foreach lib [concat [corner_libs $view] $macro_libs] {
    read_liberty $lib
  }
  read_db $final.odb
  read_spef $::env(SPEF)

  set ::clock_tree_built 1
  set ::env(FREE_TEST_CONTROLS) 0
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
}

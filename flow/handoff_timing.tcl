source [file join [file dirname [info script]] setup.tcl]

# OpenROAD reads the final layout from its DEF, as sign-off does, and gives
# the parasitics (VIEW=SPEF) or the constraints of one mode at one corner
# (VIEW=SDC with SIGNOFF_MODE and CORNER).
set view $::env(VIEW)
set final $::env(FINAL)
set views $::env(VIEW_DIR)

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# PARASITICS
# The kit has one set of extraction rules, so one file serves every corner.
# The via resistances of the platform are set before extraction, and the
# first Liberty gives the units in which they are written.
if {$view eq "SPEF"} {
  read_liberty [lindex $typical_libs 0]
  read_def $final.def
  source $wire_rc_tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$design.spef
} else {
  # CONSTRAINTS
  # The port budgets follow the registers' mean clock arrival at this corner,
  # so the reference pin of each port delay is resolved here and written out.
  set corner $::env(CORNER)
  set mode $::env(SIGNOFF_MODE)
  source $flow_dir/gate_conditions.tcl
  read_corner_libraries $corner $::env(LIBERTY_DIR)
  read_def $final.def
  read_spef $views/$design.spef

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -digits 6 $views/${design}_${mode}_$corner.sdc
}

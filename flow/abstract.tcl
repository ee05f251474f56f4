source [file join [file dirname [info script]] setup.tcl]

set stage 8_place
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
read_stage $stage

# LAYOUT VIEW
write_abstract_lef -bloat_occupied_layers $results/$design.lef

# TIMING VIEW
# The view is written without port drivers, which would else be counted
# into every arc.
estimate_parasitics -placement
write_timing_model -library_name ${design}_lib $results/$design.lib

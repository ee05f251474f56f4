source [file join [file dirname [info script]] platform.tcl]

# Extraction of a routed DEF with OpenRCX, as the sign-off command extracts
# it. The flow's own extraction reads 5 to 9% more wire capacitance (run
# record "Flow extraction against sign-off extraction"), so the spare stage
# judges its slacks by this one.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# The technology LEF has no cut resistance. The platform's values, in
# kohm, are set on the cut layers in ohm.
set channel [open $wire_rc_tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000 * $kohm}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)

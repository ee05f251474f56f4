source [file join [file dirname [info script]] corners.tcl]

read_corners_stage 13_eco

# FILLER CELLS
# Decap cells went in before routing. Filler cells close the gaps of up to
# three sites that are left, in the threshold flavour of their neighbours.
set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $filler_cells
global_connect
check_placement

set fillers 0
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  switch -glob [[$inst getMaster] getName] {
    FILLER* { incr fillers }
    DECAP* { incr decaps }
  }
}
puts "Fill: $fillers filler cells, $decaps decap cells"

write_stage 14_fill

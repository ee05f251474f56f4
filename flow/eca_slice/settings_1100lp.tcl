source [file join [file dirname [info script]] settings_1100.tcl]

# ECO
# The grade's slice came out of sign-off with 2.7 ps of hold on scan_in[15],
# which enters with no input delay, because the routed ECO repaired hold
# only to zero while routing had taken 7 ps from the 10 ps that the clock
# tree stage left. The ECO keeps the same 10 ps.
set eco_hold_margin 10

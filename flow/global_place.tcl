source [file join [file dirname [info script]] setup.tcl]

read_stage 5_scan_replace

# A first placement, which only gives the scan chains their order.
global_placement -density $place_density -skip_io

write_stage 6_global_place

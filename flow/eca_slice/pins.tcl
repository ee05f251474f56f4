source [file join [file dirname [info script]] .. setup.tcl]

read_stage 2_macros

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_left   [um [$die xMin]]
set die_right  [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top    [um [$die yMax]]
set middle_x   [expr {($die_left + $die_right) / 2}]
set middle_y   [expr {($die_bottom + $die_top) / 2}]

# BYTE LANES
# Byte i of every stream sits over its own stretch of the edge: bytes 0 to
# 7 on the west half, 8 to 15 on the east half, handshakes in the middle.
set beat_bits [llength [get_ports chk_data*]]
set bytes [expr {$beat_bits / 8}]
set lanes [expr {[llength [get_ports pdl_data*]] / $beat_bits}]
set half_width [expr {($die_right - $die_left - $edge_control_width) / 2 - $core_margin}]
set byte_width [expr {$half_width / ($bytes / 2)}]

for {set byte 0} {$byte < $bytes} {incr byte} {
  if {$byte < $bytes / 2} {
    set start [expr {$die_left + $core_margin + $byte * $byte_width}]
  } else {
    set start [expr {$die_right - $core_margin - ($bytes - $byte) * $byte_width}]
  }
  set end [expr {$start + $byte_width}]

  set south {}
  foreach stream $south_streams {
    lappend south {*}[bits ${stream}_data [expr {8 * $byte}] 8]
  }
  place_group south {M5} $start $end $south

  # Each byte's chunk bits stand beside that byte's delta bits of every lane.
  set north [bits chk_data [expr {8 * $byte}] 8]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend north {*}[bits pdl_data [expr {$beat_bits * $lane + 8 * $byte}] 8]
  }
  place_group north {M5} $start $end $north
}

set control_start [expr {$middle_x - $edge_control_width / 2}]
set control_end   [expr {$middle_x + $edge_control_width / 2}]
place_group south {M5} $control_start $control_end {sec_valid sec_ready sec_last old_valid old_ready}
place_group north {M5} $control_start $control_end \
  [concat chk_valid chk_ready chk_last pdl_valid pdl_ready pdl_last [bits pdl_sector 0 3]]

# WEST EDGE
# Scan pins are spread over the edge on M4, chain by chain, since the chains
# are stitched in bands from south to north. The rest use M6, which runs
# over the west SRAM cluster.
set chain_count [lindex [dict get $scan_chains clk] 1]
set band [expr {($die_top - $die_bottom) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [expr {$die_bottom + $chain * $band}]
  place_group west {M4} $start [expr {$start + $band}] \
    [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"]
}

# The clock pin is at the middle of the edge, where the top's trunk ends.
set issue [lmap port [get_ports iss_*] {get_full_name $port}]
set done  [lmap port [get_ports done_*] {get_full_name $port}]
place_group west {M6} [expr {$die_bottom + $core_margin}] [expr {$middle_y - 2.0}] $issue
place_group west {M6} [expr {$middle_y - 2.0}] [expr {$middle_y + 2.0}] {rst_n scan_en clk test_mode}
place_group west {M6} [expr {$middle_y + 2.0}] [expr {$die_top - $core_margin}] $done

check_pins_placed

write_stage 3_pins

set sram_master fakeram_256x64

# FLOORPLAN
set utilization   0.52      ;# cell area over the placeable area
set aspect_ratio  1.33      ;# core width over height, for a top near 4:3
set core_margin   1.08
set row_channel   8.1       ;# between the slice rows of the top
set site          asap7sc7p5t
set signal_layers M2-M6
set clock_layers  M4-M6

# MACROS
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set macro_halo    2.0
set macro_channel 6.0       ;# between a pin edge and the macro that it faces

# Each half of the slice holds the same half word of all four banks (A is
# g_bank[0], B is g_bank[1]). The inner column faces the delta array, the
# outer one looks at the inner column's back across the channel.
set sram_halves {
  u_low   west
  u_high  east
}
set sram_slots {
  g_bank[0].u_old_bank  {inner lower}
  g_bank[1].u_old_bank  {inner upper}
  g_bank[0].u_new_bank  {outer lower}
  g_bank[1].u_new_bank  {outer upper}
}

# PINS
set south_streams {sec old}
set edge_control_width 6.0  ;# middle of the north and south edges, for handshakes
set pin_spacing_tracks 2

# POWER
set rail_width   0.018
set m5_width     0.12
set m5_pitch     5.4
set m6_width     0.288
set m6_pitch     5.4        ;# the top's M8 straps repeat at this pitch
set m6_offset    1.35       ;# core edge to the middle of the first strap

# SCAN
set scan_chains        {clk {0 24}}   ;# clock port, first scan port, chain count
set scan_max_length    500
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set sync_first_stage   *first_stage*

# PLACEMENT
set place_density      0.60
set routing_adjustment 0.25

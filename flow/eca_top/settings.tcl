set sram_master  fakeram_256x64
set slice_master eca_slice

# FLOORPLAN
set core_margin        1.08
set site               asap7sc7p5t
set signal_layers      M2-M7
set clock_layers       M4-M7
set aspect_ratio       1.333     ;# die width over height
set column_min_width   40.0      ;# west column for dispatch, tracker, deferred queue, AHB
set south_strip_min    14.0      ;# south strip for the sector and old-chunk port buffers
set north_strip_min    14.0      ;# north strip for the chunk and delta port buffers
set column_channel_min 7.5       ;# between the slice columns
set row_channel_min    6.0       ;# between the slice rows
set slice_channel_max  10.0      ;# for either channel

# Slice origins follow the tracks of the pin layers M4, M5 and M6. M7 costs
# nothing in x and gives every slice the same phase of the NoC tracks.
set slice_grid_layers {M4 M5 M6 M7}

# NoC wiring owns every third M7 track over the whole block.
set noc_layer       M7
set noc_track_step  3
set noc_track_phase 0

# MACROS
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set macro_halo    2.0
set slice_slots {
  u_slice0  {west south}
  u_slice1  {east south}
  u_slice2  {west north}
  u_slice3  {east north}
}
set deferred_slots {
  u_sram_low   lower
  u_sram_high  upper
}

# PINS
set pin_spacing_tracks 2
set cross_buffer      BUFx4f_ASAP7_75t_L    ;# drives a wire that crosses the other slice row
set cross_fast_buffer BUFx12f_ASAP7_75t_SL  ;# the same, for the inputs below
set cross_fast_inputs {chk_ready* pdl_ready*}
set cross_reach       3.0                   ;# farthest that a buffer stands from its slice pin, along x

# POWER
# M6 straps match the slice's supply pins, and the M8 straps lie over them.
set rail_width    0.018
set m5_width      0.12
set m5_pitch      5.4
set m6_width      0.288
set m6_pitch      5.4
set m8_width      0.36
set m8_pitch      1.08      ;# divides the slice row pitch and the slice strap pitch
set m9_width      1.6
set m9_pitch      5.4       ;# from the top's 2.0% share of the drop, with each slice at 72 mW
set stack_track_step  15      ;# one V6 and V7 stack every 15 M7 tracks
set stack_track_phase 1       ;# never a NoC track

# SCAN
set scan_chains        {clk {96 16} hclk {112 2}}   ;# clock port, first scan port, chain count
set scan_max_length    500
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set sync_first_stage   *first_stage*

# PLACEMENT
set place_density      0.60
set routing_adjustment 0.25

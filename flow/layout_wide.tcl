# the wide derivative: one row of 16 banks along the south edge and the band above it, under the north edge

# outline, 8,407 sites by 993 rows
set die_width 453.978
set die_height 268.11

# bank pairs from west to east, each with its channel; the second-level pairs sit in the middle, where the lookup
# returns to its output register, and the first-level pairs at the two ends
set bank_pairs {{0 1} {2 3} {8 9} {10 11} {12 13} {14 15} {4 5} {6 7}}
set pair_channels {15.66 15.66 15.66 11.26 11.26 11.26 11.26}
set sensor_gap_after 2
set sensor_gap 25.0

# pins
set north_ring_pins {clk_ring rst_ring_n}
set north_ring_span {101.0 113.0}
set north_lookup_pins {lkp_req_valid lkp_req_key lkp_rsp_valid lkp_rsp_hit lkp_rsp_next_hop lkp_rsp_length}
set north_lookup_span {113.0 223.0}
set north_clock_pins {clk_core rst_core_n}
set north_clock_span {223.0 231.0}
set north_update_pins {upd_cmd_valid upd_cmd_data upd_cmd_ready upd_cpl_valid upd_cpl_data}
set north_update_span {231.0 403.0}
set west_ring_pins {ring_in_frame ring_in_data}
set east_ring_pins {ring_out_frame ring_out_data}
set ring_pin_span {176.0 259.0}
set scan_pair_spacing 1.2
set scan_pin_step 2.4
set pin_sides {
  lkp_* north
  clk_core north
  rst_core_n north
  upd_* north
  clk_ring north
  rst_ring_n north
  ring_in_* west
  ring_out_* east
  scan_* south
}

# west edge of the first table, under the update pins
set table_left 236.0

# depth into the channel and height into the band of each pair's region
set pair_region {55.0 40.0}

# buffer on each copy's gated clock
set copy_clock_buffer BUFx2_ASAP7_75t_L

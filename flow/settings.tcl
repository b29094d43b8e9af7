# design inputs and kit files, as the top Makefile exports them
proc from_env {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set top hornet_lpm
set netlist [from_env NETLIST build/synth/hornet_lpm.v]
set sdc [from_env SDC constraints/hornet_lpm.sdc]
set out_dir [from_env FLOW_OUT build/flow]
set threads [from_env FLOW_THREADS 4]

# platform
set platform_dir [from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lib_dir $platform_dir/lib/NLDM
set sensor_views [from_env SENSOR_VIEWS views]
set tech_lef [from_env TECH_LEF $platform_dir/lef/asap7_tech_1x_201209.lef]
set cell_lefs [from_env CELL_LEFS [lmap vt {R L} {string cat $platform_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef}]]
set macro_lefs [from_env MACRO_LEFS [list \
  $platform_dir/lef/fakeram7_2048x39.lef \
  $platform_dir/lef/fakeram7_64x21.lef \
  $sensor_views/hornet_sensor.lef]]
set default_libs {}
foreach vt {RVT LVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend default_libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
lappend default_libs $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram7_64x21.lib $sensor_views/hornet_sensor_ss.lib
set slow_libs [from_env SLOW_LIBS $default_libs]
set dont_use_cells [from_env DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t

# floorplan
set die_width 268.326
set die_height 453.6
set south_strip 10.26
set north_strip 18.9
set channels {28.0 36.0 21.0}
set bank_master fakeram7_2048x39
set table_master fakeram7_64x21
set table_pair 2
set sensor_master hornet_sensor
set sensor_center {0.40 0.35}
set sensor_keepout 5.0
set keepout_layers {M1 M2 M3 M4 M5}
set macro_halo 1.0
# the banks' M1 to M4 obstructions count as wide metal, which wants this much space from the next bank
set macro_spacing 0.072
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins, by edge from south to north or from west to east
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_margin 6.0
set west_pins {lkp_req_valid lkp_req_key clk_core rst_core_n lkp_rsp_valid lkp_rsp_hit lkp_rsp_next_hop lkp_rsp_length}
set north_ring_pins {clk_ring rst_ring_n ring_in_frame ring_in_data}
set north_update_pins {upd_cmd_valid upd_cmd_data upd_cmd_ready upd_cpl_valid upd_cpl_data}
set south_pins {ring_out_frame ring_out_data scan_en scan_pairs}
set pin_sides {
  lkp_* west
  clk_core west
  rst_core_n west
  upd_* north
  clk_ring north
  rst_ring_n north
  ring_in_* north
  ring_out_* south
  scan_* south
}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# power grid
set rail_width 0.018
set m5_strap {0.12 5.4}
set m5_bank_strap {0.12 2.16}
set m5_table_strap {0.12 1.08}
set m6_table_strap {0.288 1.08}
set m7_table_strap {0.544 2.0}
set m6_strap {0.288 5.4}
set m7_strap {0.544 5.0}
set m8_strap {1.6 4.0}
set m9_strap {1.6 4.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set sensor_supply VDD_SNS
set sensor_strap {1.6 1.2}

# scan
set scan_chains 16
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_ring}
set asynchronous_inputs {rst_core_n rst_ring_n}
set synchronizer_first_stage {*_sync.stage\[0\]*}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# spare cells: the contents of one cluster by kind, master and count; every cluster also holds the tie cells that
# hold the spares' inputs low, one for each spare_tie_fanout input pins, and the clusters nearest the ring node
# hold a second flop on clk_ring
set spare_prefix spare_
set spare_cluster {
  flop SDFHx1_ASAP7_75t_R 1
  inv INVx2_ASAP7_75t_L 2
  buf2 BUFx2_ASAP7_75t_L 1
  buf4 BUFx4_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 1
  ao21 AO21x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  oa21 OA21x2_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 2
  tiehi TIEHIx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 14
set spare_ring_flop SDFHx1_ASAP7_75t_R
set spare_ring_clusters 2
set spare_row_width 2.2
set spare_radius 30.0
set spare_share 0.012

# placement and timing
set utilization_range {51 53}
set place_density 0.55
set max_fanout 24
set setup_margin 15

# layout: the tall slot of releases 1.0 to 1.2, or another one, whose file overrides the values above
set layout [from_env LAYOUT tall]
if {$layout ne "tall"} {
  source [file join [file dirname [info script]] layout_$layout.tcl]
}

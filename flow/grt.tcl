source [file join [file dirname [info script]] scenes.tcl]

set clock_tree_built 1
load_scenes 4_cts

# no capacity held back: the crowding of the first routes is pin access on M2 to M4 in the band, which holding those
# layers back moved to no other layer, while M5 to M7 stay far from full
set_global_routing_layer_adjustment [join $signal_layers -] 0

set congestion_report $out_dir/reports/5_1_grt.congestion.rpt
file mkdir $out_dir/reports
global_route -verbose -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_scenes 5_1_grt_routed

# ASAP7's technology LEF states no antenna rules, so this normally finds nothing
set antenna_violations [check_antennas -report_file $out_dir/reports/5_1_grt.antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
}

# timing on the global routes; the routes follow the repairs
set setup_margin 5
set hold_margin 12
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

connect_supplies
save_stage 5_1_grt
report_stage 5_1_grt
report_scenes 5_1_grt

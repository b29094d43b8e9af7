source [file join [file dirname [info script]] scenes.tcl]

set clock_tree_built 1
load_scenes 5_1_grt

set drc_report $out_dir/reports/5_2_drt.drc.rpt
file mkdir $out_dir/reports
detailed_route -output_drc $drc_report \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
set markers [count_markers $drc_report]
layout_hook detailed_route
puts "5_2_drt: $markers routing markers"

connect_supplies
save_stage 5_2_drt

read_extraction 5_2_drt
report_stage 5_2_drt
report_scenes 5_2_drt

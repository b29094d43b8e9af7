source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place

# port buffers go in before the constraints are read, as in placement
buffer_ports
read_timing
estimate_parasitics -placement

# fanout tree for scan_en
set_max_fanout $max_fanout [current_design]
repair_design
report_stage 3_2_repair_design

# margin for legalization
repair_timing -setup -setup_margin $setup_margin
connect_supplies
save_stage 3_2_resize
report_stage 3_2_resize

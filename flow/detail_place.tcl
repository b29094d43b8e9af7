source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_resize
read_timing

detailed_placement
estimate_parasitics -placement

# repair after legalization
set legalize_repair_options {}
layout_hook legalize_repair
repair_timing -setup {*}$legalize_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

connect_supplies
save_stage 3_place
write_verilog -remove_cells [list $tap_cell] $out_dir/3_place.v
report_stage 3_place

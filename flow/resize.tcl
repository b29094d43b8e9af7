source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_spare

# port buffers go in before the constraints are read, as in placement, and of the cells that repair may use
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
buffer_ports

# the clock ports keep no buffer of their own: the root buffer of each tree takes its place at the port. The spare
# flops on both clock nets are dont_touch, so the port buffers leave these nets alone.
set clock_ports {clk_core clk_ring}
foreach port $clock_ports {
  foreach cell [get_cells -of_objects [get_nets -of_objects [get_ports $port]]] {
    if {[get_property [get_property $cell liberty_cell] is_buffer]} {
      error "port buffer [get_full_name $cell] on $port"
    }
  }
}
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

source [file join [file dirname [info script]] scenes.tcl]

load_scenes 3_place
estimate_parasitics -placement

# clk_core enters on the west edge at the band's height, where most registers sit, and reaches up and down the
# channels to the bank clock pins at the channels' far ends and to the table macros in the north strip. The banks
# and tables are sinks of this one tree, so that bank requests and read data see the registers' skew only.
# clk_ring enters on the north edge above the sensor's channel and serves the ring node and the sensor.

# low-threshold buffers of every size, for the shortest insertion delay and one family on every path
set clock_buffers [lsort -unique [lmap cell [get_lib_cells */BUFx*_ASAP7_75t_L] {get_name $cell}]]
set clock_root_buffer BUFx24_ASAP7_75t_L

# skew within the 5% of the period that port registers may lie from the mean, less a reserve for routing
set port_register_share 0.05
set clock_skew_bound 30

set clock_tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer]

# memory clock gates, one at each bank and table
set memory_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.u_clock_gate\.u_gate$} [$inst getName]]} {
    lappend memory_gates $inst
  }
}
if {[llength $memory_gates] != 18} {
  error "[llength $memory_gates] memory clock gates, where the 16 banks and 2 tables have one each"
}

layout_hook clock_tree
clock_tree_synthesis {*}$clock_tree_options
file mkdir $out_dir/reports
report_cts -out_file $out_dir/reports/4_cts.tree.rpt

# the tree builder puts a buffer between each memory gate and its one clock pin, and its estimate of that branch
# left the memory's clock up to 60 ps after the registers' at SS; the gate drives the pin alone instead
set memory_clock_buffers {}
foreach gate $memory_gates {
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getType] ne "BLOCK"} {
      lappend memory_clock_buffers [[$term getInst] getName]
    }
  }
}
puts "memory clock buffers: [llength $memory_clock_buffers]"
if {[llength $memory_clock_buffers] > 0} {
  remove_buffers {*}$memory_clock_buffers
}

# useful skew for the copies, where a layout asks for it: their registers sit at the channels' tops, ahead of the
# banks' clock pins at the channels' far ends that launch into them, so each copy's gated clock takes a buffer
if {[info exists copy_clock_buffer]} {
  set delayed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {u_copy_gate\.u_gate$} [$inst getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    insert_buffer -buffer_cell $copy_clock_buffer -net [$gated getName] \
      -buffer_name copy_clock_delay -net_name copy_clock_delay
    incr delayed
  }
  puts "copy clock delays: $delayed"
}

# port budgets follow the tree's mean arrival from here on
set clock_tree_built 1
read_modes
estimate_parasitics -placement

# setup at the slow corner, then hold at both, the banks' 50 ps and the sensor's 100 ps among them
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

connect_supplies
save_stage 4_cts
report_stage 4_cts
report_scenes 4_cts

set misses [report_clock_arrivals 4_cts $port_register_share]
if {[llength $misses] > 0} {
  error "port registers beyond [expr {100 * $port_register_share}]% of the period from the mean: $misses"
}

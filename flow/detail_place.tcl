source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_resize
read_timing

# each memory's clock gate beside the memory's clock pin, which is at the far end of the bank from its read data,
# so that the gate drives a short wire into the pin; the enable then runs down the channel as the pin's did. The
# pin takes 25 fF, which the library's one-drive gate charges in 182 ps at SS and the eight-drive one in 35 ps,
# about a clock buffer's delay, so the tree can treat the gate as one of its own levels.
set block [ord::get_db_block]
set memory_gate_cell ICGx8DC_ASAP7_75t_L
set gate_gap 1000
set placed_gates 0
foreach gate [$block getInsts] {
  if {![regexp {^(.*)\.u_clock_gate\.u_gate$} [$gate getName] -> wrapper]} {
    continue
  }
  replace_cell [get_cells [$gate getName]] $memory_gate_cell
  set memory [$block findInst $wrapper.u_ram]
  set pin [[$memory findITerm clk] getBBox]
  set outline [$memory getBBox]
  if {[$pin xMin] - [$outline xMin] < [$outline xMax] - [$pin xMax]} {
    set x [expr {[$outline xMin] - $gate_gap - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $gate_gap}]
  }
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [[$gate getMaster] getHeight] / 2}]
  $gate setLocation $x $y
  incr placed_gates
}
if {$placed_gates != 18} {
  error "$placed_gates memory clock gates placed, where the 16 banks and 2 tables have one each"
}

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

source [file join [file dirname [info script]] scenes.tcl]

set clock_tree_built 1
load_scenes 5_2_drt

# the routed stage's own extraction, since a new one here would drop the router's patches before the save
read_parasitics 5_2_drt
report_scenes 5_3_eco_routed

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap term [$inst getITerms] {
      expr {[$term getNet] == "NULL" || [[$term getNet] getSigType] in {POWER GROUND} ? [continue] : [[$term getNet] getName]}
    }]
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $places
}

# the last misses on the extracted wires: only the nets of new, changed or removed cells are routed again;
# setup is repaired to 40 ps, so that sign-off keeps the margin of the first full pass (35 ps)
set setup_margin 40
set hold_margin 8
set hold_slack [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {scene_slack [$scene name] min}]]
if {[scene_slack $setup_scene max] < $setup_margin || $hold_slack < $hold_margin} {
  set before [cell_places]
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose

  set block [ord::get_db_block]
  set after [cell_places]
  set touched {}
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] != $place} {
      lappend touched {*}[lindex $place 3]
    }
  }
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend touched {*}[lindex $place 3]
    }
  }
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "5_3_eco: $rerouted nets routed again"
  global_route -end_incremental

  set drc_report $out_dir/reports/5_3_eco.drc.rpt
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] \
    -verbose 1
  set markers [count_markers $drc_report]
  layout_hook detailed_route
  puts "5_3_eco: $markers routing markers"
}

connect_supplies
save_stage 5_3_eco

read_extraction 5_3_eco
report_stage 5_3_eco
report_scenes 5_3_eco

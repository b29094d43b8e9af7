source [file join [file dirname [info script]] scenes.tcl]

set clock_tree_built 1
load_scenes 5_2_clock

# the routed stage's own extraction, since a new one here would drop the router's patches before the save
read_parasitics 5_2_clock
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

# drivers of the nets that hold a pin over the slew limit
proc slew_drivers {scene} {
  with_output_to_variable text {report_check_types -max_slew -violators -scenes $scene}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $drivers]
}

# the next drive of a cell's family at twice its size or more
proc size_up {name} {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> family size flavor suffix]} {
    error "no size to take for $name ($master)"
  }
  set best ""
  foreach cell [get_lib_cells */${family}x*_$suffix] {
    if {[regexp "^${family}x(\[0-9\]+)f?_$suffix\$" [get_name $cell] -> other] && $other >= 2 * $size
        && ($best eq "" || $other < [lindex $best 0])} {
      set best [list $other [get_name $cell]]
    }
  }
  if {$best eq ""} {
    error "no larger $family than $master for $name"
  }
  replace_cell [get_cells $name] [lindex $best 1]
  puts "5_3_eco: $name $master -> [lindex $best 1]"
}

# the last misses on the extracted wires: only the nets of new, changed or removed cells are routed again;
# setup is repaired to 40 ps, so that sign-off keeps the margin of the first full pass (35 ps)
set setup_margin 40
set hold_margin 8
set hold_slack [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {scene_slack [$scene name] min}]]
if {[scene_slack $setup_scene max] < $setup_margin || $hold_slack < $hold_margin} {
  set before [cell_places]

  # slews of the scan enable's tree: the router takes no slew on a net under case analysis, where sign-off checks
  # it, so an inverter that timing repair left on the tree drove nine loads at 362 ps against the library's 320 ps
  # at SS. With scan_en free, each driver of a pin over the limit is sized up, then the modes are read again.
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode [lindex $modes 0]
  for {set round 0} {$round < 3} {incr round} {
    set drivers [slew_drivers $setup_scene]
    puts "5_3_eco: round $round, [llength $drivers] drivers of pins over the slew limit"
    if {[llength $drivers] == 0} {
      break
    }
    foreach driver $drivers {
      size_up $driver
    }
  }
  read_modes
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

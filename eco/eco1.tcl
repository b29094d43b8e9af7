source flow/scenes.tcl

set clock_tree_built 1
set start_db [from_env ECO_START build/flow/6_final.odb]
file mkdir $out_dir/reports
set report [open $out_dir/reports/eco1.rpt w]

read_corner_libraries
read_db $start_db
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_modes
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] [file rootname $start_db].spef
}
report_scenes eco1_start

set block [ord::get_db_block]
set die [$block getDieArea]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "no instance $name in $::start_db"
  }
  return $inst
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term == "NULL" || [$term getNet] == "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return [$term getNet]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "net [$net getName] has no driver"
}

proc record {text} {
  puts $::report $text
  puts "eco1: $text"
}

# the comparison of the released netlist with the patched RTL's must name this clock gate's enable alone
set points_file [open $::env(ECO_POINTS)]
set points [string trim [read $points_file]]
close $points_file
if {$points ne "differs u_ring_node.u_core.u_dbe_index.u_gate.u_gate/ENA"} {
  error "the ECO patches the DBE_INDEX gate's enable, but the netlists differ in: $points"
}

# the DBE_INDEX group: its clock gate, the valid flag of the entry offered and the valid bit of the entry held
set gate [find_inst u_ring_node.u_core.u_dbe_index.u_gate.u_gate]
set flag [find_inst {u_ring_node.u_core.u_dbe_index.q[15]$_SDFF_PP0_}]
set valid [find_inst {u_ring_node.u_core.dbe_index_valid_q$_SDFF_PP0_}]
set enable_net [pin_net $gate ENA]
set enable_driver [[driver_of $enable_net] getInst]
set flag_n [pin_net $flag QN]
set valid_n [pin_net $valid QN]

# release 1.0 opens the gate on NAND(valid_n, ~clear): every entry loads. Release 1.1 loads an entry only while the
# valid bit is low, so the valid input becomes NAND(valid, ~q[15]) and the clear input stays as it is
if {[[$enable_driver getMaster] getName] ne "NAND2x1_ASAP7_75t_R"} {
  error "the DBE_INDEX gate's enable comes from [[$enable_driver getMaster] getName], not the NAND2 of release 1.0"
}
set valid_pin {}
foreach pin {A B} {
  if {[pin_net $enable_driver $pin] == $valid_n} {
    set valid_pin $pin
  }
}
if {$valid_pin eq ""} {
  error "the DBE_INDEX gate's enable does not take the valid flag's QN"
}
set clear_pin [expr {$valid_pin eq "A" ? "B" : "A"}]
record "start: [$enable_driver getName] ([[$enable_driver getMaster] getName]) drives [$enable_net getName] to\
  [$gate getName]/ENA from [$valid_n getName] on $valid_pin and [[pin_net $enable_driver $clear_pin] getName] on $clear_pin"

# placement is frozen: every cell of the start database keeps its place
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# the patch: two new cells, one input of the existing NAND2 moved to the new net
set db [ord::get_db]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set nand_master [$db findMaster NAND2x1_ASAP7_75t_R]
set inverter [odb::dbInst_create $block $inverter_master eco1_valid_inverter]
set nand [odb::dbInst_create $block $nand_master eco1_take_nand]
set valid_net [odb::dbNet_create $block eco1_dbe_index_valid]
set take_n_net [odb::dbNet_create $block eco1_dbe_index_take_n]

[$inverter findITerm A] connect $valid_n
[$inverter findITerm Y] connect $valid_net
[$nand findITerm A] connect $valid_net
[$nand findITerm B] connect $flag_n
[$nand findITerm Y] connect $take_n_net
set moved_pin [$enable_driver findITerm $valid_pin]
$moved_pin disconnect
$moved_pin connect $take_n_net
record "added: [$inverter getName] (INVx2_ASAP7_75t_R) [$valid_n getName] -> [$valid_net getName]"
record "added: [$nand getName] (NAND2x1_ASAP7_75t_R) [$valid_net getName], [$flag_n getName] -> [$take_n_net getName]"
record "rewired: [$enable_driver getName]/$valid_pin from [$valid_n getName] to [$take_n_net getName]"

# free sites beside the enable's NAND2: the nearest fill cell of exactly the new cells' width, so that no new fill
# is needed. The inverter is an INVx2 because its width and the NAND2's fill a DECAPx4.
set needed [expr {[$inverter_master getWidth] + [$nand_master getWidth]}]
set target [$enable_driver getBBox]
set target_x [expr {([$target xMin] + [$target xMax]) / 2}]
set target_y [expr {([$target yMin] + [$target yMax]) / 2}]
set best NULL
set best_distance 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] || [[$inst getMaster] getWidth] != $needed} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
  if {$best == "NULL" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best == "NULL"} {
  error "no fill cell as wide as the new cells"
}
lassign [$best getLocation] site_x site_y
set site_orient [$best getOrient]
record "fill removed: [$best getName] ([[$best getMaster] getName]) at $site_x $site_y $site_orient,\
  [format %.3f [expr {$best_distance / 1000.0}]] um from [$enable_driver getName]"
odb::dbInst_destroy $best
$inverter setOrient $site_orient
$inverter setLocation $site_x $site_y
$inverter setPlacementStatus PLACED
$nand setOrient $site_orient
$nand setLocation [expr {$site_x + [$inverter_master getWidth]}] $site_y
$nand setPlacementStatus PLACED
connect_supplies

# only the nets whose pins changed lose their wires; the new nets have none
set rerouted {}
foreach net [list $valid_n $flag_n] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
lappend rerouted [$valid_net getName] [$take_n_net getName]
record "nets routed again: [join $rerouted {, }]"
global_route -end_incremental

set drc_report $out_dir/reports/eco1.drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
set markers [count_markers $drc_report]
layout_hook detailed_route
record "routing markers: $markers"

# supply shapes on M8 and M9, and the supply pins there, end at the outline
proc clip {box} {
  list [expr {max([$box xMin], [$::die xMin])}] [expr {max([$box yMin], [$::die yMin])}] \
    [expr {min([$box xMax], [$::die xMax])}] [expr {min([$box yMax], [$::die yMax])}]
}

proc outside {box} {
  expr {[$box xMin] < [$::die xMin] || [$box yMin] < [$::die yMin] || [$box xMax] > [$::die xMax] || [$box yMax] > [$::die yMax]}
}

set trimmed_wires 0
set trimmed_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9} || ![outside $box]} {
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] {*}[clip $box] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr trimmed_wires
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9} || ![outside $box]} {
          continue
        }
        odb::dbBox_create $pin [$box getTechLayer] {*}[clip $box]
        odb::dbBox_destroy $box
        incr trimmed_pins
      }
    }
  }
}
record "supply shapes trimmed to the outline on M8 and M9: $trimmed_wires wires, $trimmed_pins pin shapes"

# what stays outside the outline on any layer, for the record
set left {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [outside $box]} {
        dict incr left "[$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
record "supply wires still past the outline: [expr {[dict size $left] == 0 ? "none" : $left}]"
foreach key [dict keys $left] {
  if {[lindex $key 1] in {M8 M9}} {
    error "supply wires of $key are still past the outline"
  }
}

# fill in the gap that the new cells leave, as the final stage fills
set filler_cells {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER(xp5)?|DECAPx(1|2|4|6|10))_ASAP7_75t_[A-Z]+$} [$master getName]]} {
      lappend filler_cells [$master getName]
    }
  }
}
filler_placement $filler_cells
check_placement -verbose
connect_supplies

# no start cell moved, resized or removed but the fill cell that made room
set moved 0
set removed 0
set added {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    incr removed
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] != $place} {
    incr moved
    record "moved or resized: $name"
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend added "[$inst getName] ([[$inst getMaster] getName])"
  }
}
record "start cells moved or resized: $moved, removed: $removed, cells added: [llength $added] ([join $added {, }])"
if {$moved > 0 || $removed != 1 || $markers > 0} {
  error "the ECO moved $moved cells, removed $removed and left $markers routing markers"
}
close $report

save_stage 6_final
write_verilog -remove_cells [concat $tap_cell $filler_cells] $out_dir/6_final.v

read_extraction 6_final
report_stage 6_final
report_scenes 6_final

# the patched enable's paths at the corners that bind them
set paths $out_dir/reports/eco1_paths.rpt
set enable [get_pins -of_objects [get_cells {u_ring_node.u_core.u_dbe_index.u_gate.u_gate}] -filter "name == ENA"]
report_checks -path_delay max -to $enable -scenes $setup_scene -fields {fanout capacitance slew} -digits 1 > $paths
report_checks -path_delay min -to $enable -scenes $hold_scene -fields {fanout capacitance slew} -digits 1 >> $paths
set setup_path [lindex [find_timing_paths -path_delay max -to $enable -scenes $setup_scene] 0]
set hold_path [lindex [find_timing_paths -path_delay min -to $enable -scenes $hold_scene] 0]
puts "eco1: enable slack, setup [format %.1f [expr {[$setup_path slack] * 1e12}]] ps at $setup_scene,\
  hold [format %.1f [expr {[$hold_path slack] * 1e12}]] ps at $hold_scene"

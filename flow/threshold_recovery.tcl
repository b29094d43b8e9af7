source [file join [file dirname [info script]] scenes.tcl]

set clock_tree_built 1
load_scenes 5_2_drt

# the routed stage's own extraction; only masters of one footprint change here, so the wires stay as routed
read_parasitics 5_2_drt
report_scenes 5_2_threshold_routed
set start [clock seconds]
set scene_names [lmap scene [sta::scenes] {$scene name}]

proc threshold {master} {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return ""
  }
  return $vt
}

proc threshold_counts {} {
  set counts {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set vt [threshold [[$inst getMaster] getName]]
    if {$vt ne ""} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc slvt_share {counts} {
  return [expr {100.0 * [dict get $counts SL] / ([dict get $counts SL] + [dict get $counts L] + [dict get $counts R])}]
}

proc format_counts {counts} {
  return [format "SLVT %d (%.2f%%), LVT %d, RVT %d" [dict get $counts SL] [slvt_share $counts] \
    [dict get $counts L] [dict get $counts R]]
}

# worst slack of all paths through a cell, in ps
proc cell_slack {cell side} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc scene_slacks {} {
  set slacks {}
  foreach scene $::scene_names {
    dict set slacks $scene [list [scene_slack $scene max] [scene_slack $scene min]]
  }
  return $slacks
}

proc report_slacks {slacks} {
  dict for {scene slack} $slacks {
    puts [format "5_2_threshold:   %-11s setup %7.2f  hold %7.2f" $scene {*}$slack]
  }
}

# endpoints under a slack in any scene, by scene and pin
proc endpoints_under {side limit} {
  set endpoints {}
  foreach scene $::scene_names {
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $limit] {
      dict set endpoints "$scene [get_full_name [$path pin]]" [list [expr {[$path slack] * 1e12}] $path]
    }
  }
  return $endpoints
}

# swapped cells of a batch on the nets of a path and of its cells' inputs: the path's own cells, the loads whose
# capacitance its drivers see, and the drivers of side inputs, whose slower edge the timer carries onto the path;
# each further level takes the inputs of those drivers too
proc cells_near_path {path batch levels} {
  set nets {}
  set cells {}
  foreach pin [[$path path] pins] {
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      lappend cells $cell
    }
    lappend nets {*}[get_nets -quiet -of_objects $pin]
  }
  for {set level 0} {$level < $levels} {incr level} {
    set drivers {}
    foreach cell [lsort -unique $cells] {
      foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]] {
        lappend nets $net
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend drivers [get_cells -of_objects $driver]
        }
      }
    }
    set cells $drivers
  }
  set near {}
  foreach net [lsort -unique $nets] {
    foreach other [get_pins -quiet -of_objects $net] {
      set name [get_full_name [get_cells -of_objects $other]]
      if {[dict exists $batch $name]} {
        lappend near $name
      }
    }
  }
  return [lsort -unique $near]
}

# twin masters of the same footprint and pins, found once for each pair
set twins {}
proc twin {master vt} {
  if {[dict exists $::twins "$master $vt"]} {
    return [dict get $::twins "$master $vt"]
  }
  set name [regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$vt]
  set from [[ord::get_db] findMaster $master]
  set to [[ord::get_db] findMaster $name]
  set twin ""
  if {$to != "NULL" && [get_lib_cells -quiet */$name] ne ""
      && [$to getWidth] == [$from getWidth] && [$to getHeight] == [$from getHeight]
      && [lsort [lmap term [$to getMTerms] {$term getName}]] eq [lsort [lmap term [$from getMTerms] {$term getName}]]} {
    set twin $name
  }
  dict set ::twins "$master $vt" $twin
  return $twin
}

# the scan enable's tree: both modes hold scan_en by case analysis, so the timer gives its nets no slew, and the
# ECO stage sizes its drivers by slew with the case taken off
set scan_enable_tree {}
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || [dict exists $scan_enable_tree [$inst getName]]
        || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set scan_enable_tree [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# candidates: cells of the data paths alone. Clock buffers and gates, registers and their clock pins keep their
# masters, since a slower clock cell moves skew and so hold; so do the hold buffers, whose delay hold needs.
set hold_buffer_pattern {^hold[0-9]+$}
set candidates {}
set excluded {clock 0 register 0 hold 0 scan_enable 0 fixed 0 footprint 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[threshold $master] ni {SL L}} {
    continue
  }
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set clocked 0
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      set clocked 1
    }
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] != "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    dict incr excluded register
  } elseif {$clocked} {
    dict incr excluded clock
  } elseif {[regexp $hold_buffer_pattern $name]} {
    dict incr excluded hold
  } elseif {[dict exists $scan_enable_tree $name]} {
    dict incr excluded scan_enable
  } elseif {[$inst isDoNotTouch]} {
    dict incr excluded fixed
  } elseif {[twin $master R] eq "" || ([threshold $master] eq "SL" && [twin $master L] eq "")} {
    dict incr excluded footprint
  } else {
    dict set candidates $name $cell
  }
}
puts "5_2_threshold: [dict size $candidates] candidates; kept:\
  [join [lmap {reason count} $excluded {string cat "$count $reason"}] {, }]"

# every path through a swapped cell keeps this margin: the ECO repairs setup to 40 ps, and the 10 ps above it cover
# what the ECO's reroute and fresh extraction take from a path, so that no swapped path becomes its work
set eco_setup_margin 40
set setup_margin [expr {$eco_setup_margin + 10}]

# a slower data cell only delays arrivals, but its smaller input capacitance speeds its driver's other loads, and
# its slower edge can lengthen a register's hold time: so hold is timed after every batch in every scene, and
# endpoints under the ECO's 8 ps hold margin may not lose any slack
set hold_floor 8

# the timer carries the slowest edge at a pin onto every path through it, so a swap can cost a path beside the cell
# a fraction of a ps; under the margin a setup endpoint may lose up to this much, but none may fall under the ECO's
# margin that was not under it before
set setup_tolerance 1.0

# pins over the slew, capacitance or fanout limit in any scene, with the cells at both ends of their nets
proc electrical_cells {} {
  set cells {}
  set pins 0
  foreach scene $::scene_names {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
    }
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)} $line -> name slack]} {
        continue
      }
      set found [get_pins -quiet $name]
      if {[llength $found] == 0} {
        continue
      }
      incr pins
      foreach pin [get_pins -of_objects [get_nets -of_objects $found]] {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  return [list $pins $cells]
}

set before_slacks [scene_slacks]
set before_counts [threshold_counts]
set setup_under [endpoints_under max $setup_margin]
set hold_under [endpoints_under min $hold_floor]
puts "5_2_threshold: before: [format_counts $before_counts]; [dict size $setup_under] setup endpoints under\
  $setup_margin ps, [dict size $hold_under] hold endpoints under $hold_floor ps"
report_slacks $before_slacks
lassign [electrical_cells] before_electrical before_electrical_cells
puts "5_2_threshold: before: $before_electrical pins over the slew, capacitance or fanout limit"

# what a batch broke: its swapped cells now under the margin, by the slack that they had before; the swapped cells
# near the worst path through a cell of an earlier batch that fell under the margin, near each path of a scene
# under its worst slack before, or near an endpoint that fell under the margin or floor or lost slack there; and the
# count of such paths with no swapped cell within three levels of them
proc batch_faults {batch} {
  set violators {}
  dict for {name entry} $batch {
    lassign $entry cell master slack
    if {[cell_slack $cell max] < $::setup_margin} {
      lappend violators [list $name $slack]
    }
  }
  set violators [lmap violator [lsort -real -index 1 $violators] {lindex $violator 0}]

  set paths {}
  dict for {name master} $::changes {
    set cell [dict get $::candidates $name]
    if {![dict exists $batch $name] && [cell_slack $cell max] < $::setup_margin} {
      lappend paths [lindex [find_timing_paths -path_delay max -through [get_pins -of_objects $cell] \
                               -group_path_count 1 -sort_by_slack] 0]
    }
  }
  dict for {scene slack} [scene_slacks] {
    foreach side {max min} before [dict get $::before_slacks $scene] now $slack {
      if {$now < $before} {
        foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $before] {
          if {[$path slack] * 1e12 < $before} {
            lappend paths $path
          }
        }
      }
    }
  }
  foreach side {max min} limit [list $::setup_margin $::hold_floor] before [list $::setup_under $::hold_under] \
    tolerance [list $::setup_tolerance 0.0] {
    dict for {key entry} [endpoints_under $side $limit] {
      lassign $entry now path
      set reference [expr {[dict exists $before $key] ? [lindex [dict get $before $key] 0] : $limit}]
      if {$now < $reference - $tolerance || ($side eq "max" && $now < $::eco_setup_margin
                                                && $reference >= $::eco_setup_margin)} {
        lappend paths $path
      }
    }
  }
  set near {}
  lassign [electrical_cells] pins cells
  dict for {name entry} $batch {
    if {[dict exists $cells $name] && ![dict exists $::before_electrical_cells $name]} {
      lappend near $name
    }
  }
  set unattributed 0
  foreach path $paths {
    set found [cells_near_path $path $batch 1]
    if {[llength $found] == 0} {
      set found [cells_near_path $path $batch 3]
    }
    if {[llength $found] == 0} {
      incr unattributed
    }
    lappend near {*}$found
  }
  return [list $violators [lsort -unique $near] $unattributed]
}

proc restore {names batch_name} {
  upvar $batch_name batch
  foreach name $names {
    if {[dict exists $batch $name]} {
      lassign [dict get $batch $name] cell master
      replace_cell $cell $master
      dict unset batch $name
      dict set ::frozen $name 1
    }
  }
}

# rounds of one threshold step, each taking the cells whose worst path has this much more than the margin (ps).
# Each batch is timed again and its faults undone pass by pass: half of the swapped cells under the margin, those
# that had the least slack, until none is left, then the cells near the other faults. A fault that no cell explains,
# or one left after the last pass, sends the whole batch back.
set round_headroom {150 100 70 45 30 20 10 5}
set undo_passes 8
set frozen {}
set changes {}
set round 0
foreach {from to} {SL L L R} {
  foreach headroom $round_headroom {
    incr round
    set batch {}
    dict for {name cell} $candidates {
      set master [get_property $cell ref_name]
      if {[threshold $master] ne $from || [dict exists $frozen $name]} {
        continue
      }
      set slack [cell_slack $cell max]
      if {$slack >= $setup_margin + $headroom} {
        dict set batch $name [list $cell $master $slack]
      }
    }
    set tried [dict size $batch]
    dict for {name entry} $batch {
      lassign $entry cell master
      if {![replace_cell $cell [twin $master $to]]} {
        error "$name was not changed to [twin $master $to]"
      }
    }

    set pass 0
    while {1} {
      lassign [batch_faults $batch] violators near unattributed
      if {[llength $violators] == 0 && [llength $near] == 0 && $unattributed == 0} {
        break
      }
      if {$pass == $undo_passes || ([llength $violators] == 0 && $unattributed > 0)} {
        restore [dict keys $batch] batch
        break
      }
      if {[llength $violators] > 0} {
        set share [expr {$pass >= $undo_passes - 2 ? [llength $violators] : ([llength $violators] + 1) / 2}]
        restore [lrange $violators 0 [expr {$share - 1}]] batch
      } else {
        restore $near batch
      }
      incr pass
    }
    dict for {name entry} $batch {
      lassign $entry cell master
      if {![dict exists $changes $name]} {
        dict set changes $name $master
      }
    }

    set slacks [scene_slacks]
    puts "5_2_threshold: round $round, $from to $to over [expr {$setup_margin + $headroom}] ps: [dict size $batch] of\
      $tried kept after $pass undo passes; [format_counts [threshold_counts]]"
    report_slacks $slacks
  }
}

# before and after; a scene whose worst setup or hold slack fell stops the flow before the save
set after_slacks [scene_slacks]
set after_counts [threshold_counts]
file mkdir $out_dir/reports
set report [open $out_dir/reports/5_2_threshold.recovery.rpt w]
puts $report "setup margin $setup_margin ps, hold floor $hold_floor ps, $round rounds,\
  [expr {[clock seconds] - $start}] s"
puts $report "before: [format_counts $before_counts]"
puts $report "after:  [format_counts $after_counts]"
puts $report [format "%-12s %12s %12s %12s %12s" scene "setup before" "setup after" "hold before" "hold after"]
set fallen {}
foreach scene $scene_names {
  lassign [dict get $before_slacks $scene] setup_before hold_before
  lassign [dict get $after_slacks $scene] setup_after hold_after
  puts $report [format "%-12s %12.2f %12.2f %12.2f %12.2f" $scene $setup_before $setup_after $hold_before $hold_after]
  if {$setup_after < $setup_before} {
    lappend fallen "$scene setup [format %.2f $setup_before] to [format %.2f $setup_after] ps"
  }
  if {$hold_after < $hold_before} {
    lappend fallen "$scene hold [format %.2f $hold_before] to [format %.2f $hold_after] ps"
  }
}
puts $report "\ncells changed (instance, master before, master after)"
dict for {name master} $changes {
  puts $report "$name $master [get_property [dict get $candidates $name] ref_name]"
}
close $report
puts "5_2_threshold: before: [format_counts $before_counts]"
puts "5_2_threshold: after:  [format_counts $after_counts]; [dict size $changes] cells changed in\
  [expr {[clock seconds] - $start}] s"
foreach scene $scene_names {
  puts [format "5_2_threshold:   %-11s setup %7.2f to %7.2f  hold %7.2f to %7.2f" $scene \
    [lindex [dict get $before_slacks $scene] 0] [lindex [dict get $after_slacks $scene] 0] \
    [lindex [dict get $before_slacks $scene] 1] [lindex [dict get $after_slacks $scene] 1]]
}
lassign [electrical_cells] after_electrical after_electrical_cells
puts "5_2_threshold: after: $after_electrical pins over the slew, capacitance or fanout limit"
if {$after_electrical > $before_electrical} {
  lappend fallen "pins over the slew, capacitance or fanout limit from $before_electrical to $after_electrical"
}
if {[llength $fallen] > 0} {
  error "threshold recovery lowered the worst slack or added electrical faults: [join $fallen {; }]"
}

connect_supplies
save_stage 5_2_threshold

# the wires are the routed stage's, so its extraction serves this stage too
file copy -force $out_dir/5_2_drt.spef $out_dir/5_2_threshold.spef
report_stage 5_2_threshold
report_scenes 5_2_threshold

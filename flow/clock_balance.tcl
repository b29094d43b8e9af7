source [file join [file dirname [info script]] scenes.tcl]

# the typical corner too, since the clock tree check judges skew at all three
set corners {slow typical fast}
if {![info exists ::env(TYPICAL_LIBS)]} {
  error "TYPICAL_LIBS is not set, so skew can't be judged at the typical corner"
}
dict set corner_libs typical $::env(TYPICAL_LIBS)
set clock_tree_built 1
load_scenes 5_2_threshold

# the wires are the routed stage's, so its extraction serves every change here
read_parasitics 5_2_threshold
set start [clock seconds]
set scene_names [lmap scene [sta::scenes] {$scene name}]

# the bounds that the clock tree check applies to the final layout, from the specification's table
set clock_bounds_file [file join [file dirname [info script]] .. checks \
  [dict get {tall clock_bounds.txt wide clock_bounds_wide.txt} $layout]]
set clock_name clk_core
set bounds {}
set file [open $clock_bounds_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line stage clock corner skew
  if {$stage eq "final" && $clock eq $clock_name} {
    dict set bounds $corner $skew
  }
}
close $file
foreach corner $corners {
  if {![dict exists $bounds $corner]} {
    error "no final skew bound of $clock_name at the $corner corner in $clock_bounds_file"
  }
}

# the stage stops once each corner's skew lies this far under its bound: 5 ps of margin, and 2 ps for what the ECO
# and the final extraction added in run 019 (tall 80.1 here against 82.1 in the check at SS; wide 87.4 and 88.3)
set skew_margin 7.0
# a change is kept only if it takes at least this much from the worst distance to the bounds (ps)
set least_gain 0.2
set max_changes 40
set max_attempts 200
# each scene's worst slack may fall while it stays above these floors, and by no more than the allowance where it
# lies under one at the start: the ECO repairs setup to 40 ps and hold to 8 ps. The setup floor keeps 10 ps above
# the ECO's margin for the reroute. The hold floor is the ECO's margin itself, since the ECO repairs hold on its own
# rerouted wires (ps).
set setup_floor 50.0
set hold_floor 8.0
set under_floor_allowance 1.0

proc threshold {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return ""
  }
  return $vt
}

# twin masters of the same footprint and pins
set twins {}
proc twin {master vt} {
  if {[dict exists $::twins "$master $vt"]} {
    return [dict get $::twins "$master $vt"]
  }
  set name [regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$vt]
  set from [[ord::get_db] findMaster $master]
  set to [[ord::get_db] findMaster $name]
  set found ""
  if {$name ne $master && $to != "NULL" && [get_lib_cells -quiet */$name] ne ""
      && [$to getWidth] == [$from getWidth] && [$to getHeight] == [$from getHeight]
      && [lsort [lmap term [$to getMTerms] {$term getName}]] eq [lsort [lmap term [$from getMTerms] {$term getName}]]} {
    set found $name
  }
  dict set ::twins "$master $vt" $found
  return $found
}

# slower and faster neighbours of each threshold
set slower {SL L L R R ""}
set faster {R L L SL SL ""}

# the tree: buffers, inverters and clock gates reached from the clock port, each with its driving tree cell, and
# the register and memory clock pins that each drives
proc is_tree_cell {master} {
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]
}

set parent {}
set sinks_of {}
set tree_cells {}
set sink_pins {}
set pending [list [list [[[ord::get_db_block] findBTerm $clock_name] getNet] ""]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net driver
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set name [$inst getName]
    if {[is_tree_cell [$inst getMaster]]} {
      if {[dict exists $parent $name]} {
        continue
      }
      dict set parent $name $driver
      lappend tree_cells $name
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pending [list [$output getNet] $name]
        }
      }
    } else {
      # the timer names bus bits without the database's escapes
      set pin [string map {\\ {}} "$name/[[$term getMTerm] getName]"]
      lappend sink_pins $pin
      dict set sink_driver $pin $driver
    }
  }
}
set sink_pins [lsort -unique $sink_pins]
set registers {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set sink_pins [lmap pin $sink_pins {expr {[dict exists $registers $pin] ? $pin : [continue]}}]
puts "5_2_clock: $clock_name tree of [llength $tree_cells] cells and [llength $sink_pins] register and memory clock pins"

# each tree cell's path to the root, and the sinks under it
proc ancestors {cell} {
  set path {}
  while {$cell ne ""} {
    lappend path $cell
    set cell [dict get $::parent $cell]
  }
  return $path
}
foreach pin $sink_pins {
  foreach cell [ancestors [dict get $sink_driver $pin]] {
    dict lappend sinks_of $cell $pin
  }
}

# derated rising arrivals at every sink in a scene, early and late, as the clock tree check's latency report reads
proc sink_arrivals {scene} {
  set arrivals {}
  foreach pin $::sink_pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    if {![regexp "\\($::clock_name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $::clock_name at $pin in $scene"
    }
    dict set arrivals $pin [list $early $late]
  }
  return $arrivals
}

# the latency report's skew in each corner's func scene
proc corner_skews {} {
  set skews {}
  foreach corner $::corners {
    with_output_to_variable text [list report_clock_latency -clocks $::clock_name -scenes func_$corner -digits 3]
    if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+skew} $text -> skew]} {
      error "cannot read the latency report of $::clock_name in func_$corner:\n$text"
    }
    dict set skews $corner $skew
  }
  return $skews
}

# the worst distance to the bounds over the corners: negative when every corner is under its bound
proc distance {skews} {
  set worst -1e30
  dict for {corner skew} $skews {
    set worst [expr {max($worst, $skew - [dict get $::bounds $corner])}]
  }
  return $worst
}

proc format_skews {skews} {
  return [join [lmap corner $::corners {
    format "%s %.1f of %.0f" $corner [dict get $skews $corner] [dict get $::bounds $corner]
  }] ", "]
}

proc scene_slacks {} {
  set slacks {}
  foreach scene $::scene_names {
    dict set slacks $scene [list [scene_slack $scene max] [scene_slack $scene min]]
  }
  return $slacks
}

# pins over the slew, capacitance or fanout limit in any scene
proc electrical_count {} {
  set pins 0
  foreach scene $::scene_names {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
    }
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)} $line -> name slack] && [get_pins -quiet $name] ne ""} {
        incr pins
      }
    }
  }
  return $pins
}

# the delay through a tree cell at the slow corner, from its clock input to its output
proc cell_delay {cell} {
  set inst [[ord::get_db_block] findInst $cell]
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term getNet] == "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term isOutputSignal]} {
      set output $cell/[[$term getMTerm] getName]
    } elseif {[$term isInputSignal] && [dict exists $::parent $cell]
              && [[$term getNet] getName] eq [clock_net_of $cell]} {
      set input $cell/[[$term getMTerm] getName]
    }
  }
  set times {}
  foreach pin [list $input $output] {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 3 [get_pins $pin]]
    if {![regexp "\\($::clock_name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $::clock_name at $pin"
    }
    lappend times $late
  }
  return [expr {[lindex $times 1] - [lindex $times 0]}]
}

# the clock net into a tree cell: the output net of its parent, or the port's net at the root
proc clock_net_of {cell} {
  set driver [dict get $::parent $cell]
  if {$driver eq ""} {
    return [[[[ord::get_db_block] findBTerm $::clock_name] getNet] getName]
  }
  foreach term [[[ord::get_db_block] findInst $driver] getITerms] {
    if {[$term isOutputSignal] && [$term getNet] != "NULL"} {
      return [[$term getNet] getName]
    }
  }
  error "$driver drives no net"
}

# the extremes at the slow corner, where the skew binds, with the earliest and latest sinks
proc extremes {arrivals} {
  set early_pin ""
  set late_pin ""
  dict for {pin times} $arrivals {
    lassign $times early late
    if {$early_pin eq "" || $early < $::early_min} {
      set ::early_min $early
      set early_pin $pin
    }
    if {$late_pin eq "" || $late > $::late_max} {
      set ::late_max $late
      set late_pin $pin
    }
  }
  return [list $early_pin $late_pin]
}

# a change for one side: from the extreme sink's driver toward the root, the cell nearest the root whose sinks all
# have room for the cell's estimated shift (a third of its delay) before they become the other extreme, and which
# has a twin on the side's threshold step; a tried cell is not tried again
proc choose {side pin arrivals} {
  set best ""
  foreach cell [ancestors [dict get $::sink_driver $pin]] {
    if {[dict exists $::tried "$side $cell"]} {
      continue
    }
    set master [get_property [get_cells $cell] ref_name]
    set vt [threshold $master]
    set step [dict get [expr {$side eq "early" ? $::slower : $::faster}] $vt]
    if {$vt eq "" || $step eq "" || [twin $master $step] eq ""} {
      continue
    }
    set shift [expr {[cell_delay $cell] / 3.0}]
    set room 1
    foreach sink [dict get $::sinks_of $cell] {
      lassign [dict get $arrivals $sink] early late
      if {($side eq "early" && $late + $shift > $::late_max) || ($side eq "late" && $early - $shift < $::early_min)} {
        set room 0
        break
      }
    }
    if {$room} {
      set best [list $cell $master [twin $master $step]]
    }
  }
  return $best
}

set before_slacks [scene_slacks]
set before_electrical [electrical_count]
set before_skews [corner_skews]
puts "5_2_clock: before: [format_skews $before_skews]; $before_electrical pins over an electrical limit"
dict for {scene slack} $before_slacks {
  puts [format "5_2_clock:   %-15s setup %7.2f  hold %7.2f" $scene {*}$slack]
}

# sinks within this much of an extreme are moved together, since a branch that ties with another one moves no
# extreme alone (ps)
set band 2.0

# a proposal's cells to their twins, or back
proc apply_masters {group index} {
  dict for {cell masters} $group {
    if {![replace_cell [get_cells $cell] [lindex $masters $index]]} {
      error "$cell was not changed to [lindex $masters $index]"
    }
  }
}

# why a proposal is undone, or nothing when it is kept. The constraints set the port budgets from the tree's mean
# arrival when they are read, so they are read again before the slacks are judged, as a fresh session reads them.
# the lowest slack that a change may leave: the floor, or where the start lies under it, the start less the allowance
proc floor {start floor} {
  return [expr {$start >= $floor ? $floor : $start - $::under_floor_allowance}]
}

proc judge {now} {
  if {[distance $now] > [distance $::skews] - $::least_gain} {
    return [format "distance %.1f to %.1f ps" [distance $::skews] [distance $now]]
  }
  read_modes
  dict for {scene slack} [scene_slacks] {
    lassign [dict get $::before_slacks $scene] setup_before hold_before
    lassign $slack setup hold
    if {$setup < [floor $setup_before $::setup_floor] || $hold < [floor $hold_before $::hold_floor]} {
      return [format "%s setup %.2f hold %.2f" $scene $setup $hold]
    }
  }
  if {[electrical_count] > $::before_electrical} {
    return "electrical limit"
  }
  return ""
}

set skews $before_skews
set tried {}
set proposals_kept 0
set changes {}
set attempts 0
while {[distance $skews] > -$skew_margin && [dict size $changes] < $max_changes} {
  set arrivals [sink_arrivals func_slow]
  lassign [extremes $arrivals] early_pin late_pin
  # the side that lies farther from the mean goes first
  set mean 0.0
  dict for {pin times} $arrivals {
    set mean [expr {$mean + [lindex $times 0]}]
  }
  set mean [expr {$mean / [dict size $arrivals]}]
  set sides [expr {$mean - $early_min > $late_max - $mean ? {early late} : {late early}}]

  # for each side, the cells chosen for the sinks in its band, first together, then one at a time
  set proposals {}
  foreach side $sides {
    set chosen {}
    set group {}
    dict for {pin times} $arrivals {
      lassign $times early late
      if {($side eq "early" && $early > $early_min + $band) || ($side eq "late" && $late < $late_max - $band)} {
        continue
      }
      set driver [dict get $sink_driver $pin]
      if {![dict exists $chosen $driver]} {
        dict set chosen $driver [choose $side $pin $arrivals]
      }
      set choice [dict get $chosen $driver]
      if {$choice ne ""} {
        lassign $choice cell from to
        dict set group $cell [list $from $to]
      }
    }
    # a chosen cell under another chosen one moves with it
    set top {}
    dict for {cell masters} $group {
      set covered 0
      foreach above [lrange [ancestors $cell] 1 end] {
        if {[dict exists $group $above]} {
          set covered 1
        }
      }
      if {!$covered} {
        dict set top $cell $masters
      }
    }
    if {[dict size $top] > 1} {
      lappend proposals [list $side $top]
    }
    dict for {cell masters} $top {
      lappend proposals [list $side [dict create $cell $masters]]
    }
  }
  if {[llength $proposals] == 0} {
    puts "5_2_clock: no cell left to change at the extremes ($early_pin, $late_pin)"
    break
  }

  set kept 0
  foreach proposal $proposals {
    lassign $proposal side group
    incr attempts
    apply_masters $group 1
    set reason [judge [corner_skews]]
    set names [join [dict keys $group] ", "]
    if {$reason ne ""} {
      apply_masters $group 0
      if {![string match distance* $reason]} {
        read_modes
      }
      if {[dict size $group] == 1} {
        dict set tried "$side [lindex [dict keys $group] 0]" 1
      }
      puts "5_2_clock: $side [dict size $group] cells ($names) undone: $reason"
      continue
    }
    dict for {cell masters} $group {
      dict set changes $cell $masters
      dict set tried "$side $cell" 1
    }
    set skews [corner_skews]
    set kept 1
    incr proposals_kept
    puts "5_2_clock: $side [dict size $group] cells ($names) kept: [format_skews $skews]"
    break
  }
  # each round that keeps nothing marks at least one more cell as tried, so the next looks deeper in the tree
  if {!$kept} {
    puts "5_2_clock: no change at the extremes ($early_pin, $late_pin) kept in this round"
  }
  if {$attempts >= $max_attempts} {
    puts "5_2_clock: stopped after $attempts proposals tried"
    break
  }
}

read_modes
set after_slacks [scene_slacks]
set after_electrical [electrical_count]
file mkdir $out_dir/reports
set report [open $out_dir/reports/5_2_clock.balance.rpt w]
puts $report "$clock_name skew against the bounds of [file tail $clock_bounds_file] less $skew_margin ps, $attempts proposals\
  tried, $proposals_kept kept, [dict size $changes] cells changed, [expr {[clock seconds] - $start}] s"
puts $report "before: [format_skews $before_skews]"
puts $report "after:  [format_skews $skews]"
puts $report [format "%-15s %12s %12s %12s %12s" scene "setup before" "setup after" "hold before" "hold after"]
set fallen {}
foreach scene $scene_names {
  lassign [dict get $before_slacks $scene] setup_before hold_before
  lassign [dict get $after_slacks $scene] setup_after hold_after
  puts $report [format "%-15s %12.2f %12.2f %12.2f %12.2f" $scene $setup_before $setup_after $hold_before $hold_after]
  if {$setup_after < [floor $setup_before $setup_floor] || $hold_after < [floor $hold_before $hold_floor]} {
    lappend fallen "$scene"
  }
}
puts $report "\ncells changed (instance, master before, master after)"
dict for {cell masters} $changes {
  puts $report "$cell $masters"
}
close $report
puts "5_2_clock: after: [format_skews $skews]; $proposals_kept of $attempts proposals kept, [dict size $changes] cells\
  changed in [expr {[clock seconds] - $start}] s"
if {[llength $fallen] > 0 || $after_electrical > $before_electrical} {
  error "clock balance lowered a worst slack under its floor ([join $fallen {, }]) or added electrical faults"
}
if {[distance $skews] > 0} {
  puts "5_2_clock: WARNING: $clock_name skew still over its bound: [format_skews $skews]"
}

connect_supplies
save_stage 5_2_clock
file copy -force $out_dir/5_2_threshold.spef $out_dir/5_2_clock.spef
report_stage 5_2_clock
report_scenes 5_2_clock

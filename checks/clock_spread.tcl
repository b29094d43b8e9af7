set clocks {clk_core clk_ring}

proc fail {message} {
  puts "FAIL clock spread: $message"
  exit 1
}

proc is_tree_cell {master} {
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]
}

proc timer_name {name} {
  return [string map {\\ {}} $name]
}

# rise-edge arrival at a clock pin, early and late, in ps
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk_\w+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

if {[catch {
  foreach name {CHECK_DEF CHECK_CORNER CHECK_PARASITICS TECH_LEF CELL_LEFS MACRO_LEFS SDC_FILE PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set corner $::env(CHECK_CORNER)
  set parasitics $::env(CHECK_PARASITICS)
  set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]

  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env($libraries) {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
  set ::sdc_mode func
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$parasitics == "placement"} {
    estimate_parasitics -placement
    set source "parasitics estimated from placement"
  } elseif {$parasitics == "extract"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    file mkdir $::env(CHECK_OUT)
    set spef $::env(CHECK_OUT)/[file rootname [file tail $::env(CHECK_DEF)]].$corner.spef
    write_spef $spef
    read_spef $spef
    set source "parasitics extracted from the routed layout"
  } else {
    read_spef $parasitics
    set source "parasitics from [file tail $parasitics]"
  }

  # regions from the bank rows, as the floorplan places them
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "fakeram7_2048x39"} {
      set box [$inst getBBox]
      lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $banks] != 16} {
    error "[llength $banks] banks in $::env(CHECK_DEF), not 16"
  }
  set banks [lsort -integer -index 1 $banks]
  set second_row [lsort -integer -index 0 [lrange $banks 0 7]]
  set first_row [lsort -integer -index 0 [lrange $banks 8 15]]
} message]} {
  fail "cannot run: $message"
}

set regions [list \
  [list north 0 [lindex $first_row 0 3] [$die xMax] [$die yMax]] \
  [list band 0 [lindex $second_row 0 3] [$die xMax] [lindex $first_row 0 1]] \
  [list south 0 0 [$die xMax] [lindex $second_row 0 1]]]
foreach row {first second} {
  set row_banks [set ${row}_row]
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [lindex $row_banks [expr {2 * $pair}]]
    set east [lindex $row_banks [expr {2 * $pair + 1}]]
    lappend regions [list "$row channel $pair" [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
  }
}

proc region_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region $::regions {
    lassign $region name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return other
}

# sink classes: the flops by region, the macros' clock pins and the clock gates
proc class_of {inst gated} {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    fakeram7_2048x39 {
      set y [[$inst getBBox] yMin]
      return [expr {$y >= [lindex $::first_row 0 1] ? "first-level bank" : "second-level bank"}]
    }
    fakeram7_64x21 {
      return "table RAM"
    }
    hornet_sensor {
      return "sensor"
    }
    ICG* {
      return "clock gate"
    }
  }
  regsub { [0-3]$} [region_of $inst] {} region
  return "flop, $region, [expr {$gated ? "gated" : "ungated"}]"
}

# walk each tree from its port: every sink with its depth in cells and whether a clock gate lies above it
proc tree_sinks {port} {
  set sinks {}
  set pending [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth gated
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[$term getMTerm] != "NULL" && [[$term getMTerm] getName] == "CLK"} {
          dict set sinks [timer_name "[$inst getName]/CLK"] [list $inst $depth $gated]
        } else {
          continue
        }
      } elseif {![is_tree_cell $master]} {
        dict set sinks [timer_name "[$inst getName]/[[$term getMTerm] getName]"] [list $inst $depth $gated]
        continue
      }
      set below_gate [expr {$gated || [string match ICG* [$master getName]]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}] $below_gate]
        }
      }
    }
  }
  return $sinks
}

proc summary {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [list $count [lindex $sorted 0] [lindex $sorted end] $mean]
}

puts "clock arrival by sink class in $::env(CHECK_DEF), $corner corner, func mode, $source"
puts "nominal: early and late timed without the derates; derated: as the constraints time them, early and late"
if {[catch {
  foreach clock $clocks {
    set tree [tree_sinks $clock]
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set registers [get_full_name $pin] 1
    }
    foreach name [dict keys $registers] {
      if {![dict exists $tree $name]} {
        error "$name of $clock is not reached by the walk of its tree"
      }
    }
    set timed($clock) {}
    dict for {name record} $tree {
      lassign $record inst depth gated
      set pin [get_pins -quiet $name]
      if {$pin == ""} {
        error "no pin $name in the timer"
      }
      # clock pins that the timer does not count as register sinks (clock gates) are listed apart
      set kind [class_of $inst $gated]
      if {![dict exists $registers $name] && $kind != "clock gate"} {
        continue
      }
      lassign [arrival $pin] early late
      lappend timed($clock) [list $name $kind $depth $early $late [region_of $inst]]
    }
  }

  # the early side takes the smallest input capacitance of each pin's range and the late side the largest
  unset_timing_derate
  foreach clock $clocks {
    set rows {}
    foreach row $timed($clock) {
      lassign $row name kind depth early late region
      lappend rows [concat [lrange $row 0 4] [arrival [get_pins $name]] [list $region]]
    }
    set timed($clock) $rows
  }
} message]} {
  fail "cannot run: $message"
}

proc line {clock label rows {depths ""}} {
  lassign [summary [lmap row $rows {lindex $row 5}]] count low high mean
  lassign [summary [lmap row $rows {lindex $row 6}]] - late_low late_high
  lassign [summary [lmap row $rows {lindex $row 3}]] - early_low
  lassign [summary [lmap row $rows {lindex $row 4}]] - - late_high_derated
  puts [format "%-9s %-30s %6d %6s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $clock $label $count $depths \
    $low $high $mean [expr {$high - $low}] $late_low $late_high [expr {$late_high - $late_low}] \
    $early_low $late_high_derated [expr {$late_high_derated - $early_low}]]
}

foreach clock $clocks {
  set classes {}
  foreach row $timed($clock) {
    dict lappend classes [lindex $row 1] $row
  }
  puts ""
  puts [format "%-9s %-30s %6s %6s %31s %23s %23s" "" "" "" "" "nominal early" "nominal late" "derated"]
  puts [format "%-9s %-30s %6s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" $clock class sinks depth \
    min max mean spread min max spread early late spread]
  set all_flops {}
  set ungated_flops {}
  foreach kind [lsort [dict keys $classes]] {
    set rows [dict get $classes $kind]
    lassign [summary [lmap row $rows {lindex $row 2}]] - shallow deep
    line $clock $kind $rows $shallow-$deep
    if {[string match flop* $kind]} {
      set all_flops [concat $all_flops $rows]
      if {[string match *ungated $kind]} {
        set ungated_flops [concat $ungated_flops $rows]
      }
    }
  }
  foreach {label rows} [list "all flops" $all_flops "ungated flops" $ungated_flops \
                         "all register sinks" [lsearch -all -inline -not -index 1 $timed($clock) "clock gate"]] {
    if {[llength $rows] > 0} {
      line $clock $label $rows
    }
  }

  # flops by region, channels apart
  set by_region {}
  foreach row $all_flops {
    dict lappend by_region [lindex $row 7] $row
  }
  puts "$clock flops by region:"
  foreach region [lsort [dict keys $by_region]] {
    line $clock $region [dict get $by_region $region]
  }

  # the latency report's skew runs from the earliest early arrival to the latest late one
  set registers [lsearch -all -inline -not -index 1 $timed($clock) "clock gate"]
  lassign [lindex [lsort -real -index 3 $registers] 0] - - - first_early - first_nominal
  lassign [lindex [lsort -real -index 4 -decreasing $registers] 0] - - - - last_late last_nominal last_nominal_late
  puts [format "%s skew %.1f ps: %.1f between the two sinks' nominal early arrivals, %.1f from capacitance ranges at the late one, %.1f from derates" \
    $clock [expr {$last_late - $first_early}] [expr {$last_nominal - $first_nominal}] \
    [expr {$last_nominal_late - $last_nominal}] [expr {$first_nominal - $first_early + $last_late - $last_nominal_late}]]

  foreach {label index order} {"earliest nominal" 5 -increasing "latest nominal" 5 -decreasing \
                                "earliest early" 3 -increasing "latest late" 4 -decreasing} {
    puts "$clock $label:"
    foreach row [lrange [lsort -real -index $index $order $registers] 0 4] {
      lassign $row name kind depth early late nominal nominal_late
      puts [format "  %-62s %-30s depth %2d  nominal %6.1f %6.1f  derated %6.1f %6.1f" $name $kind $depth $nominal \
        $nominal_late $early $late]
    }
  }
}

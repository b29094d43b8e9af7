set clocks {clk_core clk_ring}

proc fail {message} {
  puts "FAIL clock spread: $message"
  exit 1
}

proc is_tree_cell {master} {
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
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

  # banks with their level and the side that their pins face; banks 0 to 7 hold the first level
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set banks {}
  set bank_level {}
  set sensor_center {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master == "hornet_sensor"} {
      set sensor_center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$master != "fakeram7_2048x39"} {
      continue
    }
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "no bank number in [$inst getName]"
    }
    set level [expr {$index < 8 ? "first-level" : "second-level"}]
    dict set bank_level [$inst getName] $level
    set pin_x {}
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] == "SIGNAL"} {
        set pin [$term getBBox]
        lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
      }
    }
    set facing [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
    lappend banks [list $index $level [$box xMin] [$box yMin] [$box xMax] [$box yMax] $facing]
  }
  if {[llength $banks] != 16} {
    error "[llength $banks] banks in $::env(CHECK_DEF), not 16"
  }

  # rows: banks whose heights overlap, all standing on one bottom edge
  set rows {}
  foreach bank [lsort -integer -index 3 $banks] {
    lassign $bank index level x1 y1 x2 y2
    if {[llength $rows] > 0 && $y1 < [lindex $rows end 1]} {
      lassign [lindex $rows end] bottom top members
      if {$y1 != $bottom} {
        error "bank $index stands [um [expr {$y1 - $bottom}]] um off the bottom edge of its row at [um $bottom] um"
      }
      lset rows end [list $bottom [expr {max($top, $y2)}] [concat $members [list $bank]]]
    } else {
      lappend rows [list $y1 $y2 [list $bank]]
    }
  }
  set rows [lreverse $rows]

  # a row is named by the level of its banks
  set row_names {}
  foreach row $rows {
    set levels [lsort -unique [lmap bank [lindex $row 2] {lindex $bank 1}]]
    lappend row_names [expr {[llength $levels] == 1 ? "$levels row" : "bank row"}]
  }
  if {[llength [lsort -unique $row_names]] < [llength $row_names]} {
    set row_names [lmap name $row_names {string cat $name " " [incr row_number]}]
  }

  # across each row: a channel where two banks face each other, a gap between banks that stand back to back, and
  # the row's two ends; every bank must face a channel
  set regions {}
  foreach row $rows row_name $row_names {
    lassign $row bottom top members
    set members [lsort -integer -index 2 $members]
    set west_edge [$die xMin]
    set west_bank ""
    foreach bank [concat $members [list ""]] {
      set east_edge [expr {$bank == "" ? [$die xMax] : [lindex $bank 2]}]
      if {$west_bank == ""} {
        set name "$row_name, west end"
        set group "row ends"
      } elseif {$bank == ""} {
        set name "$row_name, east end"
        set group "row ends"
      } elseif {[lindex $west_bank 6] == "east" && [lindex $bank 6] == "west"} {
        set levels [lsort -unique [list [lindex $west_bank 1] [lindex $bank 1]]]
        set prefix [expr {[llength $levels] == 1 ? "$levels " : ""}]
        set name "${prefix}channel [lindex $west_bank 0]-[lindex $bank 0]"
        set group "${prefix}channels"
      } else {
        set name "gap [lindex $west_bank 0]-[lindex $bank 0]"
        set group "gaps between banks"
      }
      if {![string match *channels $group]} {
        foreach {side neighbour} [list east $west_bank west $bank] {
          if {$neighbour != "" && [lindex $neighbour 6] == $side} {
            error "bank [lindex $neighbour 0] at ([um [lindex $neighbour 2]], [um [lindex $neighbour 3]]) um faces no bank across a channel"
          }
        }
      }
      if {$east_edge > $west_edge} {
        lappend regions [list $name $group $west_edge $bottom $east_edge $top]
      }
      if {$bank != ""} {
        set west_edge [lindex $bank 4]
      }
      set west_bank $bank
    }
  }

  # spans across the die above, between and below the rows; the tallest is the band, and the others are strips
  set spans {}
  set span_top [$die yMax]
  foreach row $rows {
    lassign $row bottom top
    lappend spans [list $top $span_top]
    set span_top $bottom
  }
  lappend spans [list [$die yMin] $span_top]
  set band_height 0
  foreach span $spans {
    lassign $span span_bottom span_top
    if {$span_top - $span_bottom > $band_height} {
      set band_height [expr {$span_top - $span_bottom}]
      set band $span
    }
  }
  for {set index 0} {$index < [llength $spans]} {incr index} {
    lassign [lindex $spans $index] span_bottom span_top
    if {[lindex $spans $index] == $band} {
      set name band
    } elseif {$index == 0} {
      set name "north strip"
    } elseif {$index == [llength $spans] - 1} {
      set name "south strip"
    } else {
      set name "strip above the [lindex $row_names $index]"
    }
    if {$span_top > $span_bottom} {
      lappend regions [list $name $name [$die xMin] $span_bottom [$die xMax] $span_top]
    }
  }

  # the region that holds the sensor says so
  if {$sensor_center != {}} {
    set marked {}
    foreach region $regions {
      lassign $region name group x1 y1 x2 y2
      lassign $sensor_center x y
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set region [lreplace $region 0 0 "$name (sensor)"]
      }
      lappend marked $region
    }
    set regions $marked
  }
} message]} {
  fail "cannot run: $message"
}

proc region_of {inst {field 0}} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region $::regions {
    lassign $region name group x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return [lindex $region $field]
    }
  }
  return other
}

# sink classes: the flops by group of regions, the macros' clock pins and the clock gates
proc class_of {inst gated} {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    fakeram7_2048x39 {
      return "[dict get $::bank_level [$inst getName]] bank"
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
  return "flop, [region_of $inst 1], [expr {$gated ? "gated" : "ungated"}]"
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
puts "regions from the bank rows, north to south, those at least a cell row across:"
foreach region [lsort -integer -decreasing -index 5 [lsort -integer -index 2 $regions]] {
  lassign $region name group x1 y1 x2 y2
  if {$x2 - $x1 >= $row_height && $y2 - $y1 >= $row_height} {
    puts [format "  %-40s x %9s to %9s um, y %9s to %9s um" $name [um $x1] [um $x2] [um $y1] [um $y2]]
  }
}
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
    set outside {}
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
      if {[string match "flop, other,*" $kind]} {
        lappend outside $name
      }
      lassign [arrival $pin] early late
      lappend timed($clock) [list $name $kind $depth $early $late [region_of $inst]]
    }
    if {[llength $outside] > 0} {
      error "[llength $outside] flops of $clock lie in none of the regions, such as [lindex $outside 0]"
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
  puts [format "%-9s %-40s %6d %6s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $clock $label $count $depths \
    $low $high $mean [expr {$high - $low}] $late_low $late_high [expr {$late_high - $late_low}] \
    $early_low $late_high_derated [expr {$late_high_derated - $early_low}]]
}

foreach clock $clocks {
  set classes {}
  foreach row $timed($clock) {
    dict lappend classes [lindex $row 1] $row
  }
  puts ""
  puts [format "%-9s %-40s %6s %6s %31s %23s %23s" "" "" "" "" "nominal early" "nominal late" "derated"]
  puts [format "%-9s %-40s %6s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" $clock class sinks depth \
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
      puts [format "  %-62s %-40s depth %2d  nominal %6.1f %6.1f  derated %6.1f %6.1f" $name $kind $depth $nominal \
        $nominal_late $early $late]
    }
  }
}

set top hornet_lpm
set macro_masters {fakeram7_2048x39 fakeram7_64x21 hornet_sensor}

proc fail {message} {
  puts "FAIL leakage by threshold: $message"
  exit 1
}

# inputs
if {![info exists ::env(CHECK_NETLIST)] || ![file isfile $::env(CHECK_NETLIST)]} {
  fail "netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : {(CHECK_NETLIST unset)}}] is missing"
}
set netlist $::env(CHECK_NETLIST)

# the corner: TT from the typical libraries, or SS from the slow ones
set corner [expr {[info exists ::env(LEAKAGE_CORNER)] ? $::env(LEAKAGE_CORNER) : "TT"}]
set corner_libs {TT TYPICAL_LIBS SS SLOW_LIBS}
if {![dict exists $corner_libs $corner]} {
  fail "corner $corner is neither TT nor SS"
}
set libs_variable [dict get $corner_libs $corner]
if {![info exists ::env($libs_variable)] || [llength $::env($libs_variable)] == 0} {
  fail "$libs_variable names no library"
}
set libs $::env($libs_variable)
foreach lib $libs {
  if {![file isfile $lib]} {
    fail "library $lib is missing"
  }
  if {[catch {read_liberty $lib} message]} {
    fail "$lib: $message"
  }
}
if {[catch {read_verilog $netlist} message] || [catch {link_design $top} message]} {
  fail "$netlist: $message"
}
set scene [sta::cmd_scene]

# each cell's leakage as its library states it: cell_leakage_power where given, else the sum of the groups without a
# condition, which in the kit's cells is the mean over their input states. The timer's leakage without an activity
# file weighs the states by probabilities that need not sum to one (about half for an inverter), so it is only
# reported beside it.
proc read_stated_leakage {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation auto -encoding iso8859-1
  set scales {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1.0}
  set scale {}
  set cell {}
  set group 0
  while {[gets $channel line] >= 0} {
    if {[regexp {leakage_power_unit\s*:\s*"?([0-9.]+)\s*([pnum]?W)} $line -> factor unit]} {
      set scale [expr {$factor * [dict get $scales $unit]}]
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      dict set ::stated_sum $cell 0.0
    } elseif {[regexp {^\s*cell_leakage_power\s*:\s*([-0-9.eE]+)} $line -> value] && $cell ne ""} {
      dict set ::stated_total $cell [expr {$value * $scale}]
    } elseif {[regexp {^\s*leakage_power\s*\(\s*\)\s*\{} $line]} {
      set group 1
      set conditional 0
      set value 0.0
    } elseif {$group} {
      regexp {^\s*value\s*:\s*"?([-0-9.eE]+)} $line -> value
      if {[regexp {^\s*when\s*:} $line]} {
        set conditional 1
      }
      if {[string first "\}" $line] >= 0} {
        set group 0
        if {!$conditional} {
          dict set ::stated_sum $cell [expr {[dict get $::stated_sum $cell] + $value * $scale}]
        }
      }
    }
  }
  close $channel
  if {$scale eq ""} {
    error "$path states no leakage unit"
  }
}

set stated_sum {}
set stated_total {}
foreach lib $libs {
  if {[catch {read_stated_leakage $lib} message]} {
    fail "$lib: $message"
  }
}

# leakage of each cell, by threshold suffix or macro
set classes [concat R L SL $macro_masters]
foreach class $classes {
  dict set count $class 0
  dict set leakage $class 0.0
  dict set timer_leakage $class 0.0
}
set unknown {}
set unread {}
set unstated {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {$master in $macro_masters} {
    set class $master
  } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> class]} {
    lappend unknown "[get_full_name $cell] ($master)"
    continue
  }
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unread "[get_full_name $cell] ($master)"
    continue
  }
  if {[dict exists $stated_total $master]} {
    set power [dict get $stated_total $master]
  } elseif {[dict exists $stated_sum $master] && [dict get $stated_sum $master] > 0.0} {
    set power [dict get $stated_sum $master]
  } else {
    lappend unstated "[get_full_name $cell] ($master)"
    continue
  }
  dict incr count $class
  dict set leakage $class [expr {[dict get $leakage $class] + $power}]
  dict set timer_leakage $class [expr {[dict get $timer_leakage $class] + [lindex [sta::instance_power $cell $scene] 2]}]
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells with no threshold suffix known here, such as [lindex $unknown 0]"
}
if {[llength $unread] > 0} {
  fail "[llength $unread] cells with no Liberty view, such as [lindex $unread 0]"
}
if {[llength $unstated] > 0} {
  fail "no leakage read for [llength $unstated] cells, such as [lindex $unstated 0]"
}

# sums
set logic_cells 0
set logic_leakage 0.0
set logic_timer 0.0
foreach class {R L SL} {
  incr logic_cells [dict get $count $class]
  set logic_leakage [expr {$logic_leakage + [dict get $leakage $class]}]
  set logic_timer [expr {$logic_timer + [dict get $timer_leakage $class]}]
}
set macro_cells 0
set macro_leakage 0.0
set macro_timer 0.0
foreach class $macro_masters {
  incr macro_cells [dict get $count $class]
  set macro_leakage [expr {$macro_leakage + [dict get $leakage $class]}]
  set macro_timer [expr {$macro_timer + [dict get $timer_leakage $class]}]
}
if {$logic_cells == 0} {
  fail "no logic cells in $netlist"
}
foreach class $classes {
  if {[dict get $count $class] > 0 && [dict get $leakage $class] <= 0.0} {
    fail "no leakage read for the [dict get $count $class] cells of $class"
  }
}

# the design's own sum in the timer must match the cells', or cells were missed
set design_timer [lindex [sta::design_power $scene] 2]
set timer_total [expr {$logic_timer + $macro_timer}]
if {$design_timer <= 0.0 || abs($design_timer - $timer_total) > 1e-3 * $design_timer} {
  fail [format "the timer's leakage of the cells sums to %.3f uW, of the design to %.3f uW" \
    [expr {1e6 * $timer_total}] [expr {1e6 * $design_timer}]]
}

# report
puts "leakage at $corner of $netlist: as the libraries state it, and the timer's without an activity file"
puts [format "%-18s %7s %12s %12s %14s %12s" class cells "logic share" "leakage uW" "per cell nW" "timer uW"]
set names [dict create R RVT L LVT SL SLVT]
foreach class $classes {
  set cells [dict get $count $class]
  set power [dict get $leakage $class]
  set name [expr {[dict exists $names $class] ? [dict get $names $class] : $class}]
  set share -
  if {$class in {R L SL}} {
    set share [format %.1f%% [expr {100.0 * $cells / $logic_cells}]]
  }
  set mean -
  if {$cells > 0} {
    set mean [expr {1e9 * $power / $cells}]
    set mean [format [expr {$mean < 1000 ? "%.3f" : "%.0f"}] $mean]
  }
  puts [format "%-18s %7d %12s %12.3f %14s %12.3f" $name $cells $share [expr {1e6 * $power}] $mean \
    [expr {1e6 * [dict get $timer_leakage $class]}]]
}
puts [format "%-18s %7d %12s %12.3f %14s %12.3f" "logic cells" $logic_cells 100.0% [expr {1e6 * $logic_leakage}] - \
  [expr {1e6 * $logic_timer}]]
puts [format "%-18s %7d %12s %12.3f %14s %12.3f" macros $macro_cells - [expr {1e6 * $macro_leakage}] - \
  [expr {1e6 * $macro_timer}]]
puts [format "%-18s %7d %12s %12.3f %14s %12.3f" total [expr {$logic_cells + $macro_cells}] - \
  [expr {1e6 * ($logic_leakage + $macro_leakage)}] - [expr {1e6 * $timer_total}]]
puts [format "PASS leakage by threshold: %d logic cells, SLVT %.1f%%, %.1f uW in logic cells and %.1f uW in macros at %s" \
  $logic_cells [expr {100.0 * [dict get $count SL] / $logic_cells}] [expr {1e6 * $logic_leakage}] \
  [expr {1e6 * $macro_leakage}] $corner]

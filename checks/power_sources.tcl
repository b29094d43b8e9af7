# VDD and VSS bumps alternate. Each rail has a 40 um grid on its own M9 straps, and the VSS grid lies half a
# pitch from the VDD grid in both directions. The VDD columns lie 10 um west of the sensor's bump and every 40 um
# from there, the VSS columns 10 um east of it. VDD_SNS has one bump over the sensor.
set layer M9
set pitch 40.0
set sensor u_sensor
set sensor_gap 10.0

proc fail {message} {
  puts "FAIL power sources: $message"
  exit 1
}

# centre lines of a net's straps on the layer: {x y_low y_high} in um
proc straps {net} {
  set found {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] != $::layer} {
        continue
      }
      lappend found [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $::dbu}] \
        [expr {double([$shape yMin]) / $::dbu}] [expr {double([$shape yMax]) / $::dbu}]]
    }
  }
  return [lsort -real -index 0 $found]
}

proc point {x y} {
  return [format {["%s", %.3f, %.3f]} $::layer $x $y]
}

if {[catch {
  foreach name {CHECK_DEF CHECK_SOURCES TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_y1 [expr {double([$core yMin]) / $dbu}]
  set core_y2 [expr {double([$core yMax]) / $dbu}]

  set box [[$block findInst $sensor] getBBox]
  set sensor_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

  # rows of each rail's bumps, the VSS rows half a pitch above the VDD rows
  set lines {}
  foreach {net_name row_offset column_offset} [list VDD [expr {$pitch / 2}] [expr {-$sensor_gap}] VSS $pitch $sensor_gap] {
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      error "no net $net_name"
    }
    # full-height straps, which may be cut where the sensor's bump strap stands
    set segments {}
    foreach strap [straps $net] {
      lassign $strap x y1 y2
      set phase [expr {fmod($x - $sensor_x - $column_offset, $pitch)}]
      if {abs($phase) > 0.01 && abs(abs($phase) - $pitch) > 0.01} {
        continue
      }
      dict lappend segments [format %.3f $x] [list $y1 $y2]
    }
    set points {}
    set skipped 0
    set columns 0
    dict for {x pieces} $segments {
      set length 0.0
      foreach piece $pieces {
        set length [expr {$length + [lindex $piece 1] - [lindex $piece 0]}]
      }
      if {$length < ($core_y2 - $core_y1) / 2} {
        continue
      }
      incr columns
      for {set y [expr {$core_y1 + $row_offset}]} {$y <= $core_y2 - $pitch / 2} {set y [expr {$y + $pitch}]} {
        set on_wire 0
        foreach piece $pieces {
          if {$y >= [lindex $piece 0] && $y <= [lindex $piece 1]} {
            set on_wire 1
          }
        }
        if {$on_wire} {
          lappend points [point $x $y]
        } else {
          incr skipped
        }
      }
    }
    if {$columns < 2} {
      error "$net_name has $columns full straps on $layer"
    }
    puts "$net_name: [llength $points] bumps on $columns straps, $skipped sites off its wires"
    lappend lines "sources.$net_name = \[[join $points {, }]\]"
  }

  # the sensor supply's bump strap over the sensor
  set sensor_points {}
  foreach strap [straps [$block findNet VDD_SNS]] {
    lassign $strap x y1 y2
    if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax]} {
      lappend sensor_points [point $x [expr {($y1 + $y2) / 2}]]
    }
  }
  if {[llength $sensor_points] != 1} {
    error "[llength $sensor_points] VDD_SNS straps on $layer over $sensor"
  }
  lappend lines "sources.VDD_SNS = \[[lindex $sensor_points 0]\]"

  set channel [open $::env(CHECK_SOURCES) w]
  puts $channel "# feed points written by checks/power_sources.tcl from [file tail $::env(CHECK_DEF)]"
  puts $channel {[power]}
  puts $channel [join $lines "\n"]
  close $channel
} message]} {
  fail "cannot run: $message"
}
puts "PASS power sources: written to $::env(CHECK_SOURCES)"

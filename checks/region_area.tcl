# placed cell area and registers by floorplan region, from the bank rows of a DEF

proc fail {message} {
  puts "FAIL region area: $message"
  exit 1
}

if {[catch {
  foreach name {CHECK_DEF TECH_LEF CELL_LEFS MACRO_LEFS} {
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
  set die [$block getDieArea]

  # banks by row, west to east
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
  set second_bottom [lindex $second_row 0 1]
  set second_top [lindex $second_row 0 3]
  set first_bottom [lindex $first_row 0 1]
  set first_top [lindex $first_row 0 3]
} message]} {
  fail "cannot run: $message"
}

# regions as {name x1 y1 x2 y2}
set regions [list \
  [list north 0 $first_top [$die xMax] [$die yMax]] \
  [list band 0 $second_top [$die xMax] $first_bottom] \
  [list south 0 0 [$die xMax] $second_bottom]]
foreach row {first second} {
  set row_banks [set ${row}_row]
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [lindex $row_banks [expr {2 * $pair}]]
    set east [lindex $row_banks [expr {2 * $pair + 1}]]
    lappend regions [list "$row channel $pair" [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
  }
}

proc region_of {x y} {
  foreach region $::regions {
    lassign $region name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return "other"
}

proc unit_of {name} {
  regsub -all {\\} $name {} name
  foreach {pattern unit} {
    u_sequencer* sequencer u_allocator* allocator g_lane* lanes g_bank* ports u_lookup* lookup
    u_ring_node* ring u_*reset_sync* resets
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return other
}

set units {sequencer allocator lanes ports lookup ring resets other}
foreach region $regions {
  set name [lindex $region 0]
  set area($name) 0.0
  set cells($name) 0
  foreach unit $units {
    set flops($name,$unit) 0
  }
}
set area(other) 0.0
set cells(other) 0
foreach unit $units {
  set flops(other,$unit) 0
}

set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area($region) [expr {$area($region) + $cell_area}]
  set total [expr {$total + $cell_area}]
  incr cells($region)
  if {[$inst findITerm CLK] != "NULL" && ([$inst findITerm QN] != "NULL" || [$inst findITerm Q] != "NULL")} {
    incr flops($region,[unit_of [$inst getName]])
  }
}
if {$total == 0} {
  fail "no placed logic cells in $::env(CHECK_DEF)"
}

puts [format "logic cells by region in %s (taps, fill and decap left out), registers by unit" [file tail $::env(CHECK_DEF)]]
puts [format "%-18s %9s %9s %9s %6s  %s" region "size um" "cells um2" "share %" "dens %" [join $units " "]]
foreach region [concat $regions [list {other 0 0 0 0}]] {
  lassign $region name x1 y1 x2 y2
  set size [format "%.1fx%.1f" [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
  set region_area [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  set density [expr {$region_area > 0 ? 100.0 * $area($name) / $region_area : 0.0}]
  set counts {}
  foreach unit $units {
    lappend counts $flops($name,$unit)
  }
  puts [format "%-18s %9s %9.1f %9.1f %6.1f  %s" $name $size $area($name) [expr {100.0 * $area($name) / $total}] $density $counts]
}

set target 52.0

# the outline is sized from the placed layout to the target, so that layout must lie close to it; the clock
# tree and hold repair add cells later, and the final layout is held to the same tolerance
set tolerance [dict create placed 1.0 final 1.0]

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

if {[catch {
  foreach name {CHECK_DEF CHECK_STAGE TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set stage $::env(CHECK_STAGE)
  if {$stage ni {placed final}} {
    error "no stage $stage"
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "no core area in $::env(CHECK_DEF)"
  }

  set cell_area 0.0
  set cell_count 0
  set tap_count 0
  set macro_area 0.0
  set macro_count 0
  set left_out 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macro_count
    } elseif {$type == "CORE_SPACER"} {
      incr left_out
    } elseif {[string match CORE* $type]} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
      if {$type == "CORE_WELLTAP"} {
        incr tap_count
      }
    } else {
      error "[$inst getName] is of class $type, neither a core cell nor a block"
    }
  }
  if {$cell_count == 0 || $macro_count == 0} {
    error "$cell_count cells and $macro_count macros in $::env(CHECK_DEF)"
  }
  if {$unplaced > 0} {
    error "$unplaced instances are not placed"
  }
} message]} {
  fail "cannot run: $message"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %d with %d taps, %.1f um2; macros %d, %.1f um2; fill and decap left out %d; core %.1f x %.1f um, %.1f um2" \
  $cell_count $tap_count $cell_area $macro_count $macro_area $left_out \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
set summary [format "%.2f%% in the %s layout %s" $utilization $stage [file tail $::env(CHECK_DEF)]]
if {abs($utilization - $target) > [dict get $tolerance $stage]} {
  puts [format "FAIL utilization: %s, outside %.0f%% +- %.1f points" $summary $target [dict get $tolerance $stage]]
  exit 1
}
puts [format "PASS utilization: %s, within %.0f%% +- %.1f points" $summary $target [dict get $tolerance $stage]]

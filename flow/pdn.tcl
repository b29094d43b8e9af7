source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

set sensor {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $sensor_master} {
    set sensor $inst
  }
}
set sensor_box [$sensor getBBox]
set sensor_name [$sensor getName]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set sensor_pattern "^[string map {\[ \\\[ \] \\\] . \\.} $sensor_name]\$"
add_global_connection -net $sensor_supply -inst_pattern $sensor_pattern -pin_pattern "^$sensor_supply\$" -power
global_connect
set_voltage_domain -name Core -power VDD -ground VSS -secondary_power $sensor_supply

# the sensor's own straps sit between core straps: M7 to M9 are laid out from its centre, M6 stops at it.
# M9 straps stand every 8 um, so that the plan's VDD bumps lie on those 10 um west of the sensor's bump and the
# VSS bumps on those 10 um east of it. M8 straps of each net run under its bump rows, which lie 20 um apart.
set sensor_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set sensor_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]
set sensor_gap 10.0
set bump_row 20.0
set margin [expr {round(1.0 * $dbu)}]
set sensor_cover [odb::dbObstruction_create $block [$tech findLayer M6] \
  [expr {[$sensor_box xMin] - $margin}] [expr {[$sensor_box yMin] - $margin}] \
  [expr {[$sensor_box xMax] + $margin}] [expr {[$sensor_box yMax] + $margin}]]

proc strap {grid layer setting offset args} {
  lassign $setting width step
  set pitch [expr {2 * $step}]
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$step - $width}] -offset [expr {fmod($offset, $pitch)}] {*}$args
}

# core grid
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap 1.0 -nets {VDD VSS}
strap core M6 $m6_strap 1.0 -nets {VDD VSS}
strap core M7 $m7_strap [expr {$sensor_x - $sensor_gap}] -nets {VDD VSS}
strap core M8 $m8_strap $bump_row -nets {VDD VSS}
strap core M9 $m9_strap [expr {$sensor_x - $sensor_gap}] -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# bank grid
define_pdn_grid -name banks -macro -cells [list $bank_master] -voltage_domains Core \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
strap banks M5 $m5_bank_strap 0.5 -nets {VDD VSS}
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# table grid
define_pdn_grid -name tables -macro -cells [list $table_master] -voltage_domains Core \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
# each table draws about 3.5 mW through a 5.5 um wide footprint, so it has its own straps up to M7
strap tables M5 $m5_table_strap 0.5 -nets {VDD VSS}
strap tables M6 $m6_table_strap 0.5 -nets {VDD VSS}
strap tables M7 $m7_table_strap 1.5 -nets {VDD VSS}
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid tables -layers {M7 M8}

# sensor grid
set sensor_half_width [expr {([$sensor_box xMax] - [$sensor_box xMin]) / 2.0 / $dbu}]
set sensor_reach [expr {$sensor_gap - $sensor_half_width + [lindex $m7_strap 0]}]
define_pdn_grid -name sensor -macro -instances [list $sensor_name] -voltage_domains Core \
  -halo [list $sensor_reach 0 $sensor_reach 0]
lassign $sensor_strap width spacing
add_pdn_stripe -grid sensor -layer M8 -width $width -pitch [expr {2 * ($width + $spacing)}] -offset $width \
  -nets [list $sensor_supply VSS]
add_pdn_stripe -grid sensor -layer M9 -width $width -pitch [expr {2 * $sensor_half_width}] -offset $sensor_half_width \
  -nets [list $sensor_supply] -number_of_straps 1
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen

odb::dbObstruction_destroy $sensor_cover

# the grid leaves the sensor's M8 ground straps ending at its pins, so they are run out to the
# nearest core M7 ground strap by hand
set ground [$block findNet VSS]
set nearest {}
set link_via {}
foreach wire [$ground getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via != "NULL" && [[$via getBottomLayer] getName] == "M7" && [[$via getTopLayer] getName] == "M8"} {
        set link_via $via
      }
      continue
    }
    if {[[$box getTechLayer] getName] != "M7"} {
      continue
    }
    if {[$box yMin] > [$sensor_box yMin] || [$box yMax] < [$sensor_box yMax]} {
      continue
    }
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$sensor_box xMin] + [$sensor_box xMax]) / 2.0)}]
    if {$nearest == {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $box]
    }
  }
}
set link_strap [lindex $nearest 1]
set link_x [expr {([$link_strap xMin] + [$link_strap xMax]) / 2}]
set links 0
foreach wire [$ground getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] != "M8"} {
      continue
    }
    if {[$box xMin] < [$sensor_box xMin] || [$box xMax] > [$sensor_box xMax]} {
      continue
    }
    set link_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x1 [expr {min([$box xMin], [$link_strap xMin])}]
    set x2 [expr {max([$box xMax], [$link_strap xMax])}]
    odb::dbSBox_create $wire [$tech findLayer M8] $x1 [$box yMin] $x2 [$box yMax] STRIPE
    odb::dbSBox_create $wire $link_via $link_x $link_y STRIPE
    incr links
  }
}
puts "sensor ground links: $links"

# sensor supply pin
set sensor_net [$block findNet $sensor_supply]
foreach wire [$sensor_net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
      set bump $box
    }
  }
}
set sensor_term [odb::dbBTerm_create $sensor_net $sensor_supply]
$sensor_term setSigType POWER
$sensor_term setIoType INOUT
set sensor_pin [odb::dbBPin_create $sensor_term]
odb::dbBox_create $sensor_pin [$bump getTechLayer] [$bump xMin] [$bump yMin] [$bump xMax] [$bump yMax]
$sensor_pin setPlacementStatus FIRM

# supply shapes inside the outline
# Shapes centred on or past an edge are removed, since the edge rails with their via stacks and fill serve only the
# empty edge rows. Straps and pins that run past an edge are cut back to it, which keeps every via's enclosure.
set die [$block getDieArea]

proc past_outline {box} {
  expr {[$box xMin] < [$::die xMin] || [$box yMin] < [$::die yMin] || [$box xMax] > [$::die xMax]
    || [$box yMax] > [$::die yMax]}
}

proc on_edge {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {$x <= [$::die xMin] || $y <= [$::die yMin] || $x >= [$::die xMax] || $y >= [$::die yMax]}
}

proc clip {box} {
  list [expr {max([$box xMin], [$::die xMin])}] [expr {max([$box yMin], [$::die yMin])}] \
    [expr {min([$box xMax], [$::die xMax])}] [expr {min([$box yMax], [$::die yMax])}]
}

set removed 0
set trimmed 0
foreach net [list VDD VSS $sensor_supply] {
  set net_db [$block findNet $net]
  foreach wire [$net_db getSWires] {
    foreach box [$wire getWires] {
      if {![past_outline $box]} {
        continue
      }
      if {[on_edge $box]} {
        odb::dbSBox_destroy $box
        incr removed
      } elseif {[$box isVia]} {
        error "a $net via at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]) ends past the outline"
      } else {
        odb::dbSBox_create $wire [$box getTechLayer] {*}[clip $box] [$box getWireShapeType]
        odb::dbSBox_destroy $box
        incr trimmed
      }
    }
  }
  foreach term [$net_db getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {![past_outline $box]} {
          continue
        }
        if {![on_edge $box]} {
          odb::dbBox_create $pin [$box getTechLayer] {*}[clip $box]
          incr trimmed
        } else {
          incr removed
        }
        odb::dbBox_destroy $box
      }
    }
  }
}
puts "supply shapes past the outline: $removed removed, $trimmed trimmed"

foreach net [list VDD VSS $sensor_supply] {
  if {![check_power_grid -net $net]} {
    error "$net has parts cut off from its grid"
  }
}

save_stage 2_pdn

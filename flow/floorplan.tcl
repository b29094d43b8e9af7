source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist
link_design $top
read_timing

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  set site_db [$lib findSite $site]
  if {$site_db != "NULL"} {
    break
  }
}
set site_width [$site_db getWidth]
set row_height [$site_db getHeight]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

# outline, core up to the die edge for banks flush with it
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $tracks_script

# banks, sorted by name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 16} {
  error "expected 16 instances of $bank_master, found [llength $banks]"
}
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank_master_db getWidth]}]
set bank_height [expr {[$bank_master_db getHeight]}]

# a macro's M4 pins on the M4 tracks, or the router finds no way into them; rows and tracks meet only every 2.16 um,
# so the macro takes the least lift that puts its pins on track
proc lift_to_tracks {inst} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $::pin_layer_horizontal]]
  lassign [$grid getGridPatternY 0] origin count pitch
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] == "SIGNAL"} {
      set box [$term getBBox]
      break
    }
  }
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + ($origin - $center) % $pitch}]
}

if {$layout eq "wide"} {
  # one row of pairs, pins facing into each pair's channel and read data toward the band above
  set die_right [um $die_width]
  set column_x {}
  set x 0
  set pair_index 0
  foreach pair $bank_pairs {
    lappend column_x $x
    if {$pair_index == [llength $bank_pairs] - 1} {
      set x [expr {(($die_right - $bank_width) / $site_width) * $site_width}]
    } else {
      set x [snap [expr {$x + $bank_width + [um [lindex $pair_channels $pair_index]]}] $site_width]
    }
    lappend column_x $x
    set x [expr {$x + $bank_width}]
    if {$pair_index == $sensor_gap_after} {
      set sensor_gap_x [list $x]
      set x [snap [expr {$x + [um $sensor_gap]}] $site_width]
      lappend sensor_gap_x $x
    } else {
      set x [expr {int(ceil(double($x + [um $macro_spacing]) / $site_width)) * $site_width}]
    }
    incr pair_index
  }

  set row_y 0
  set bank_order [concat {*}$bank_pairs]
  for {set column 0} {$column < 16} {incr column} {
    set inst [$block findInst [lindex $banks [lindex $bank_order $column]]]
    $inst setOrient [expr {$column % 2 == 0 ? "R180" : "MX"}]
    $inst setLocation [lindex $column_x $column] $row_y
    lift_to_tracks $inst
    $inst setPlacementStatus FIRM
  }
  set band_bottom [expr {double($row_y + $bank_height) / $dbu}]

  # each pair's bank ports and lanes stay at its read-data end, in the top of its channel and the band above it;
  # unbounded, the placer drew them into the middle of the band, away from the banks at the two ends
  set pair_of {}
  set pair_index 0
  foreach pair $bank_pairs {
    foreach bank $pair {
      dict set pair_of $bank $pair_index
    }
    set x1 [lindex $column_x [expr {2 * $pair_index}]]
    set x2 [expr {[lindex $column_x [expr {2 * $pair_index + 1}]] + $bank_width}]
    set region [odb::dbRegion_create $block pair_$pair_index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 [expr {$row_y + $bank_height - [um [lindex $pair_region 0]]}] \
      $x2 [expr {$row_y + $bank_height + [um [lindex $pair_region 1]]}]
    set pair_region_db($pair_index) $region
    incr pair_index
  }

  # table macros at the top of the band, under the update pins
  set tables {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $table_master} {
      lappend tables $inst
    }
  }
  set table_master_db [[ord::get_db] findMaster $table_master]
  set table_y [snap [expr {[um $die_height] - 2 * $row_height - [$table_master_db getHeight]}] $row_height]
  set table_x [snap [um $table_left] $site_width]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables] {
    $inst setOrient R0
    $inst setLocation $table_x $table_y
    lift_to_tracks $inst
    $inst setPlacementStatus FIRM
    set table_x [snap [expr {$table_x + [$table_master_db getWidth] + [um 4.0]}] $site_width]
  }
} else {
  # bank columns
  set die_right [um $die_width]
  set column_x {}
  set x 0
  for {set column 0} {$column < 8} {incr column} {
    set pair [expr {$column / 2}]
    if {$column == 7} {
      set x [expr {(($die_right - $bank_width) / $site_width) * $site_width}]
    } elseif {$column % 2 == 1} {
      set x [snap [expr {$x + [um [lindex $channels $pair]]}] $site_width]
    } elseif {$column > 0} {
      set x [expr {int(ceil(double($x + [um $macro_spacing]) / $site_width)) * $site_width}]
    }
    lappend column_x $x
    set x [expr {$x + $bank_width}]
  }

  # the band takes the height that the strips and rows leave
  set second_row_y [snap [um $south_strip] $row_height]
  set first_row_y [snap [expr {[um $die_height] - [um $north_strip] - $bank_height}] $row_height]

  # read data toward the band
  for {set index 0} {$index < 16} {incr index} {
    set column [expr {$index % 8}]
    set facing_east [expr {$column % 2 == 0}]
    if {$index < 8} {
      set y $first_row_y
      set orientation [expr {$facing_east ? "MY" : "R0"}]
    } else {
      set y $second_row_y
      set orientation [expr {$facing_east ? "R180" : "MX"}]
    }
    set inst [$block findInst [lindex $banks $index]]
    $inst setOrient $orientation
    $inst setLocation [lindex $column_x $column] $y
    lift_to_tracks $inst
    $inst setPlacementStatus FIRM
  }

  # table macros
  set tables {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $table_master} {
      lappend tables $inst
    }
  }
  set north_y [expr {$first_row_y + $bank_height}]
  set pair_left [expr {[lindex $column_x [expr {2 * $table_pair}]] + $bank_width}]
  set pair_right [lindex $column_x [expr {2 * $table_pair + 1}]]
  set table_x [snap [expr {($pair_left + $pair_right) / 2}] $site_width]
  set table_y [snap [expr {($north_y + [um $die_height] - [[[ord::get_db] findMaster $table_master] getHeight]) / 2}] $row_height]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables] {
    $inst setOrient R0
    $inst setLocation $table_x $table_y
    lift_to_tracks $inst
    $inst setPlacementStatus FIRM
    set table_x [snap [expr {$table_x + [[$inst getMaster] getWidth] + [um 4.0]}] $site_width]
  }
}

# sensor and keep-out
set sensor {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $sensor_master} {
    lappend sensor $inst
  }
}
if {[llength $sensor] != 1} {
  error "expected one instance of $sensor_master, found [llength $sensor]"
}
set sensor_width [[$sensor getMaster] getWidth]
set sensor_height [[$sensor getMaster] getHeight]
set sensor_x [snap [expr {[um $die_width] * [lindex $sensor_center 0] - $sensor_width / 2.0}] $site_width]
set sensor_y [snap [expr {[um $die_height] * [lindex $sensor_center 1] - $sensor_height / 2.0}] $row_height]
$sensor setOrient R0
$sensor setLocation $sensor_x $sensor_y
$sensor setPlacementStatus FIRM

set keepout [um $sensor_keepout]
set keepout_box [list \
  [expr {$sensor_x - $keepout}] [expr {$sensor_y - $keepout}] \
  [expr {$sensor_x + $sensor_width + $keepout}] [expr {$sensor_y + $sensor_height + $keepout}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_box
}

# rows stop at the keep-out so that no tap lands in it; the rows next to it go too,
# because their rails on the row edge are cut at the keep-out
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_y1 [expr {$keepout_y1 - $row_height}]
set keepout_y2 [expr {$keepout_y2 + $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} {
    continue
  }
  if {[$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_x1 - $row_left) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_left $row_y $orientation HORIZONTAL $west_sites $spacing
  }
  set east_left [expr {int(ceil(double($keepout_x2) / $site_width)) * $site_width}]
  set east_sites [expr {($row_right - $east_left) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_left $row_y $orientation HORIZONTAL $east_sites $spacing
  }
}

# taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# edge rows
# The rows along the north and south edges stay empty, because their outer rails would end past the outline.
# tapcell ignores placement blockages, so its taps there are removed.
set edge_y [list 0 [expr {[um $die_height] - $row_height}]]
foreach y $edge_y {
  odb::dbBlockage_create $block 0 $y $die_right [expr {$y + $row_height}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $tap_cell && [lindex [$inst getLocation] 1] in $edge_y} {
    odb::dbInst_destroy $inst
  }
}

# pins by edge and order
proc expand_ports {names} {
  set ports {}
  foreach name $names {
    if {$name == "scan_pairs"} {
      set count [llength [get_ports scan_in[*]]]
      for {set bit 0} {$bit < $count} {incr bit} {
        lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
      }
    } elseif {[regexp {^\w+\[\d+\]$} $name]} {
      lappend ports $name
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      lappend ports $name
    } else {
      set bits [llength [get_ports $name\[*\]]]
      for {set bit 0} {$bit < $bits} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
  return $ports
}

proc place_edge_pins {names edge from to} {
  set ports [expand_ports $names]
  set layer [expr {$edge in {west east} ? $::pin_layer_horizontal : $::pin_layer_vertical}]
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set step [expr {($to - $from) / double([llength $ports] + 1)}]
  set position [expr {$from + $step}]
  foreach port $ports {
    set track [expr {($origin + round(($position * $::dbu - $origin) / $pitch) * $pitch) / double($::dbu)}]
    switch $edge {
      west {
        set location [list 0 $track]
      }
      east {
        set location [list $::die_width $track]
      }
      north {
        set location [list $track $::die_height]
      }
      south {
        set location [list $track 0]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

if {$layout eq "wide"} {
  # ring clock and reset, lookups and updates on the north edge, with the core clock and reset between the last two
  place_edge_pins $north_ring_pins north {*}$north_ring_span
  place_edge_pins $north_lookup_pins north {*}$north_lookup_span
  place_edge_pins $north_clock_pins north {*}$north_clock_span
  place_edge_pins $north_update_pins north {*}$north_update_span

  # the ring in from the west and out to the east, bit for bit at the same heights, so that slices side by side
  # join by straight wires
  place_edge_pins $west_ring_pins west {*}$ring_pin_span
  place_edge_pins $east_ring_pins east {*}$ring_pin_span

  # each core chain's ports at the mouth of the channel or gap nearest the middle of its strip of the width, the way
  # the chains are stitched; the ring chain and the scan enable at the sensor gap
  set mouths {}
  for {set pair 0} {$pair < [llength $bank_pairs]} {incr pair} {
    set left [expr {[lindex $column_x [expr {2 * $pair}]] + $bank_width}]
    set right [lindex $column_x [expr {2 * $pair + 1}]]
    lappend mouths [expr {($left + $right) / 2.0 / $dbu}]
  }
  set gap_middle [expr {([lindex $sensor_gap_x 0] + [lindex $sensor_gap_x 1]) / 2.0 / $dbu}]
  lappend mouths $gap_middle
  set core_chains [expr {[llength [get_ports scan_in[*]]] - 1}]
  set strip [expr {$die_width / $core_chains}]
  set mouth_chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set middle [expr {($chain + 0.5) * $strip}]
    set nearest [lindex [lsort -real -index 1 [lmap mouth $mouths {list $mouth [expr {abs($mouth - $middle)}]}]] 0 0]
    dict lappend mouth_chains $nearest $chain
  }
  dict lappend mouth_chains $gap_middle $core_chains scan_en
  set half [expr {$scan_pair_spacing / 2}]
  dict for {mouth members} $mouth_chains {
    set position [expr {$mouth - ([llength $members] - 1) * $scan_pin_step / 2}]
    foreach member $members {
      if {$member == "scan_en"} {
        place_edge_pins scan_en south [expr {$position - $half}] [expr {$position + $half}]
      } else {
        place_edge_pins "scan_in\[$member\]" south [expr {$position - 3 * $half}] [expr {$position + $half}]
        place_edge_pins "scan_out\[$member\]" south [expr {$position - $half}] [expr {$position + 3 * $half}]
      }
      set position [expr {$position + $scan_pin_step}]
    }
  }
} else {
  set band_bottom [expr {double($second_row_y + $bank_height) / $dbu}]
  set band_top [expr {double($first_row_y) / $dbu}]
  place_edge_pins $west_pins west $band_bottom $band_top

  # ring and scan pins
  set sensor_middle [expr {$sensor_x + $sensor_width / 2}]
  for {set sensor_pair 0} {$sensor_pair < 3} {incr sensor_pair} {
    if {$sensor_middle < [lindex $column_x [expr {2 * $sensor_pair + 1}]]} {
      break
    }
  }
  set ring_left [expr {double([lindex $column_x [expr {2 * $sensor_pair}]] + $bank_width) / $dbu}]
  set ring_right [expr {double([lindex $column_x [expr {2 * $sensor_pair + 1}]]) / $dbu}]
  place_edge_pins $north_ring_pins north $ring_left $ring_right
  place_edge_pins $south_pins south $ring_left $ring_right

  # update pins
  place_edge_pins $north_update_pins north [expr {$ring_right + $pin_margin}] [expr {$die_width - $pin_margin}]
}

source [file join [file dirname [info script]] scan_swap.tcl]

# the pairs' registers, by name once they are scan flops; the logic between them has no name to hold
if {$layout eq "wide"} {
  set grouped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "CORE"} {
      continue
    }
    if {[regexp {^g_(bank|lane)\\?\[(\d+)\\?\]\.} [$inst getName] -> unit index]} {
      $pair_region_db([dict get $pair_of $index]) addInst $inst
      incr grouped
    }
  }
  puts "pair regions: $grouped registers"

  # and the logic from each bank's read pins to the first registers, which corrects the word for the copies, the
  # lookup and the lane; left out, it was drawn into the band and the read path to the copies ran there and back
  set corrected 0
  dict for {bank pair} $pair_of {
    set memory [$block findInst "g_bank\[$bank\].u_sram.u_ram"]
    set nets {}
    foreach term [$memory getITerms] {
      if {[$term isOutputSignal] && [$term getNet] != "NULL"} {
        lappend nets [$term getNet]
      }
    }
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach term [$net getITerms] {
          set inst [$term getInst]
          set master [$inst getMaster]
          if {![$term isInputSignal] || [$master getType] != "CORE" || [$master isSequential]
              || [$inst getRegion] != "NULL"} {
            continue
          }
          $pair_region_db($pair) addInst $inst
          incr corrected
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  puts "pair regions: $corrected cells of the read paths"
}

save_stage 1_floorplan

set failures 0
set clock_roots {}

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

proc is_flop {master} {
  return [expr {[$master findMTerm CLK] != "NULL" && [$master findMTerm D] != "NULL"
                && ([$master findMTerm QN] != "NULL" || [$master findMTerm Q] != "NULL")}]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] != "NULL" && [$inst findITerm SE] != "NULL"}]
}

proc single_input {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs $term
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# source of a net
proc trace_back {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net == "NULL"} {
      return {}
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] == "INPUT"} {
        return [list port [$term getName]]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver == ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] || [is_flop [$inst getMaster]]} {
      return [list flop $inst]
    }
    set clock_in [$inst findITerm CLK]
    set input [single_input $inst]
    if {$clock_in != "NULL" && [$inst findITerm GCLK] != "NULL"} {
      set net [$clock_in getNet]
    } elseif {$input != ""} {
      set net [$input getNet]
    } else {
      return [list logic $inst]
    }
  }
  return {}
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $::clock_roots $key]} {
    set root [trace_back $net]
    dict set ::clock_roots $key [expr {[lindex $root 0] == "port" ? [lindex $root 1] : ""}]
  }
  return [dict get $::clock_roots $key]
}

# min and max of a goal in the specification's limits
proc limits_goal {figure} {
  set file [open [file join [file dirname [info script]] .. signoff hornet_lpm.limits.toml]]
  set lines [split [read $file] "\n"]
  close $file
  set table ""
  set found ""
  set range {}
  foreach line $lines {
    if {[regexp {^\s*\[\[?([^\]]*)\]\]?\s*$} $line -> table]} {
      set found ""
      continue
    }
    if {$table == "goal" && [regexp {^\s*figure\s*=\s*"(\w+)"} $line -> name]} {
      set found $name
    } elseif {$found == $figure && [regexp {^\s*(min|max)\s*=\s*([-0-9.]+)} $line -> key value]} {
      dict set range $key $value
    }
  }
  if {![dict exists $range min] || ![dict exists $range max]} {
    error "no min and max of $figure among the goals of the limits"
  }
  return [list [dict get $range min] [dict get $range max]]
}

# scan loads of a net
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] == "OUTPUT" && [string match "scan_out*" [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] == "SI" && [is_scan_flop $inst]} {
        lappend found [list flop $inst]
      } elseif {[single_input $inst] != "" && [output_of $inst] != "" && ![is_flop [$inst getMaster]]
                && [$inst findITerm GCLK] == "NULL"} {
        set out [[output_of $inst] getNet]
        if {$out != "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

if {[catch {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set placed_def $::env(PLACED_DEF)

  # floorplan stage: no chains or scan_en tree yet
  set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $placed_def
  set file [open $placed_def]
  set text [read $file]
  close $file
  set nets_text ""
  set start [string first "\nNETS " $text]
  if {$start >= 0} {
    set nets_text [string range $text $start [string first "\nEND NETS" $text $start]]
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # utilization
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  set banks {}
  set blocks {}
  set sensor ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend blocks $inst
      if {[$master getName] == $bank_master} {
        lappend banks $inst
      }
      if {[$master getName] == $sensor_master} {
        set sensor $inst
      }
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  lassign $utilization_range low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (cells and taps %.0f um2 in %d instances, macros %.0f um2, core %.0f um2; settings allow %s to %s%%)" \
      $utilization $cell_area $cell_count $macro_area $core_area $low $high]

  # macros
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set grid [$tech getManufacturingGrid]
  set pin_layer [$tech findLayer $pin_layer_horizontal]

  # outline: the specification's height over width for the layout, the limits' die area, whole sites and rows
  set ratio_ranges {tall {1.6 1.8} wide {0.556 0.625}}
  if {![dict exists $ratio_ranges $layout]} {
    error "no height over width is given for the $layout layout"
  }
  lassign [dict get $ratio_ranges $layout] ratio_low ratio_high
  lassign [limits_goal die_area_um2] area_low area_high
  set outline_width [expr {double([$die dx]) / $dbu}]
  set outline_height [expr {double([$die dy]) / $dbu}]
  set ratio [expr {$outline_height / $outline_width}]
  set outline_area [expr {$outline_width * $outline_height}]
  set problems {}
  if {$ratio < $ratio_low || $ratio > $ratio_high} {
    lappend problems "height over width outside $ratio_low to $ratio_high"
  }
  if {$outline_area < $area_low || $outline_area > $area_high} {
    lappend problems "die area outside $area_low to $area_high um2"
  }
  if {[$die dx] % $site_width != 0 || [$die dy] % $row_height != 0} {
    lappend problems "not a whole number of sites and rows"
  }
  if {[$core xMin] != [$die xMin] || [$core yMin] != [$die yMin] || [$core xMax] != [$die xMax] || [$core yMax] != [$die yMax]} {
    lappend problems "core is not the die"
  }
  if {abs($outline_width - $die_width) > 0.0005 || abs($outline_height - $die_height) > 0.0005} {
    lappend problems "settings give $die_width x $die_height um"
  }
  verdict outline [expr {[llength $problems] == 0}] \
    [format "%.3f x %.3f um, %.1f um2, height over width %.3f, %g sites by %g rows%s" $outline_width $outline_height \
      $outline_area $ratio [expr {double([$die dx]) / $site_width}] [expr {double([$die dy]) / $row_height}] \
      [expr {[llength $problems] ? "; [join $problems {; }]" : " ($layout layout: $ratio_low to $ratio_high, $area_low to $area_high um2)"}]]
  lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_pitch
  set bad {}
  foreach inst $blocks {
    set orientation [$inst getOrient]
    lassign [$inst getLocation] x y
    if {[lsearch {R0 MY MX R180} $orientation] < 0} {
      lappend bad "[$inst getName] is $orientation"
    }

    # pins on the horizontal pin layer sit on its tracks, which rows meet only now and then; other macros sit on rows
    set track_pins 0
    set off_track 0
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] != "SIGNAL"} {
        continue
      }
      set layers {}
      foreach pin [[$term getMTerm] getMPins] {
        foreach shape [$pin getGeometry] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
      if {[lsearch $layers $pin_layer_horizontal] < 0} {
        continue
      }
      incr track_pins
      set box [$term getBBox]
      if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch != 0} {
        incr off_track
      }
    }
    if {($x - [$core xMin]) % $site_width != 0 || ($track_pins == 0 && ($y - [$core yMin]) % $row_height != 0)} {
      lappend bad "[$inst getName] off the placement grid at ([um $x], [um $y])"
    }
    if {$off_track > 0} {
      lappend bad "[$inst getName] has $off_track pins off the $pin_layer_horizontal tracks"
    }
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend bad "[$inst getName] off the manufacturing grid"
    }
  }
  set spacing [expr {round($macro_spacing * $dbu)}]
  foreach inst $blocks {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName] leaves the core"
    }
    foreach other $blocks {
      if {$other == $inst || [string compare [$inst getName] [$other getName]] > 0} {
        continue
      }
      if {[overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend bad "[$inst getName] overlaps [$other getName]"
      } elseif {[overlaps [$other getBBox] [expr {[$box xMin] - $spacing + 1}] [expr {[$box yMin] - $spacing + 1}] \
                   [expr {[$box xMax] + $spacing - 1}] [expr {[$box yMax] + $spacing - 1}]]} {
        lappend bad "[$inst getName] is nearer [$other getName] than [format %.3f $macro_spacing] um"
      }
    }
  }
  verdict macro_placement [expr {[llength $bad] == 0 && [llength $blocks] > 0}] \
    [expr {[llength $bad] ? [join $bad {; }] : "[llength $blocks] macros in R0, MY, MX or R180, on both grids and their pin tracks, inside the core, apart"}]

  set tables [llength [lmap inst $blocks {expr {[[$inst getMaster] getName] == $table_master ? $inst : [continue]}}]]
  verdict macro_count [expr {[llength $banks] == 16 && $tables == 2 && $sensor != ""}] \
    "[llength $banks] of $bank_master, $tables of $table_master, [expr {$sensor == "" ? 0 : 1}] of $sensor_master"

  # bank rows and band
  if {[llength $banks] != 16} {
    error "expected 16 banks of $bank_master, found [llength $banks]"
  }
  if {$layout eq "wide"} {
    # one row on the south edge, under a band that reaches the north edge
    set lower $banks
    set upper {}
    set lower_bottom [tcl::mathfunc::min {*}[lmap inst $lower {[$inst getBBox] yMin}]]
    set lower_lift [expr {[tcl::mathfunc::max {*}[lmap inst $lower {[$inst getBBox] yMin}]] - $lower_bottom}]
    set band_bottom [tcl::mathfunc::max {*}[lmap inst $lower {[$inst getBBox] yMax}]]
    set band_top [$core yMax]
    verdict bank_rows [expr {$lower_lift == 0 && $lower_bottom - [$core yMin] < $row_height}] \
      "16 banks in one row from [um $lower_bottom] to [um $band_bottom] um, a band from [um $band_bottom] to [um $band_top] um"
  } else {
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set lower {}
    set upper {}
    foreach inst $banks {
      set box [$inst getBBox]
      if {([$box yMin] + [$box yMax]) / 2 < $middle} {
        lappend lower $inst
      } else {
        lappend upper $inst
      }
    }
    set band_bottom [tcl::mathfunc::max {*}[lmap inst $lower {[$inst getBBox] yMax}]]
    set band_top [tcl::mathfunc::min {*}[lmap inst $upper {[$inst getBBox] yMin}]]
    set lower_bottom [tcl::mathfunc::min {*}[lmap inst $lower {[$inst getBBox] yMin}]]
    verdict bank_rows [expr {[llength $lower] == 8 && [llength $upper] == 8 && $band_top > $band_bottom}] \
      "8 banks above and 8 below a band from [um $band_bottom] to [um $band_top] um"
  }

  # bank orientation
  set bad {}
  set pin_edges {}
  foreach inst $banks {
    set box [$inst getBBox]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set above [expr {[lsearch $upper $inst] >= 0}]
    set pin_x {}
    foreach term [$inst getITerms] {
      set name [[$term getMTerm] getName]
      if {[[$term getMTerm] getSigType] != "SIGNAL"} {
        continue
      }
      set pin [$term getBBox]
      lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[string match rd_out* $name]} {
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {($above && $pin_y > $center_y) || (!$above && $pin_y < $center_y)} {
          lappend bad "[$inst getName] $name away from the band"
          break
        }
      }
    }
    set west [expr {abs([tcl::mathfunc::min {*}$pin_x] - [$box xMin]) < abs([tcl::mathfunc::max {*}$pin_x] - [$box xMax])}]
    set edge [expr {$west ? [$box xMin] : [$box xMax]}]
    if {$edge <= [$core xMin] || $edge >= [$core xMax]} {
      lappend bad "[$inst getName] has its pins on the core edge"
    }
    dict set pin_edges [$inst getName] [expr {$west ? "west" : "east"}]
  }
  verdict bank_orientation [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 5] {; }] : "read data toward the band, pins toward the channels"}]

  # channels of the lower row
  set lower_sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lower]
  set channels {}
  for {set index 0} {$index < [llength $lower_sorted] - 1} {incr index} {
    set left [lindex $lower_sorted $index]
    set right [lindex $lower_sorted [expr {$index + 1}]]
    if {[dict get $pin_edges [$left getName]] == "east" && [dict get $pin_edges [$right getName]] == "west"} {
      lappend channels [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
    }
  }
  if {$layout eq "wide"} {
    # the last pair's channel is what the outline leaves, as wide as the one before it in the plan
    set wanted [concat $pair_channels [lindex $pair_channels end]]
    set widths [lmap c $channels {expr {double([lindex $c 1] - [lindex $c 0]) / $dbu}}]
    set off {}
    foreach width $widths want $wanted {
      if {$width == "" || $want == ""} {
        lappend off "[llength $widths] channels for [llength $wanted] pairs"
        break
      }
      if {abs($width - $want) > double($site_width) / $dbu} {
        lappend off "[format %.3f $width] um for [format %.2f $want] um"
      }
    }
    verdict channels [expr {[llength $channels] == [llength $bank_pairs] && [llength $off] == 0}] \
      "[llength $channels] face-to-face channels: [join [lmap width $widths {format %.2f $width}] {, }] um[expr {[llength $off] ? "; [join $off {; }]" : ", each within a site of the settings"}]"

    # pairs from west to east, west bank R180 and east bank MX
    set order {}
    set bad {}
    foreach inst $lower_sorted column [concat {*}$bank_pairs] {
      regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
      lappend order $index
      set want [expr {[llength $order] % 2 == 1 ? "R180" : "MX"}]
      if {$index != $column} {
        lappend bad "bank $index where bank $column belongs"
      }
      if {[$inst getOrient] != $want} {
        lappend bad "bank $index is [$inst getOrient], not $want"
      }
    }
    set pairs_text [join [lmap {west east} $order {string cat "($west, $east)"}] " "]
    verdict bank_pairs [expr {[llength $bad] == 0}] \
      "west to east $pairs_text[expr {[llength $bad] ? "; [join [lrange $bad 0 3] {; }]" : ", west banks R180 and east banks MX"}]"

    set gap_x1 [[[lindex $lower_sorted [expr {2 * $sensor_gap_after + 1}]] getBBox] xMax]
    set gap_x2 [[[lindex $lower_sorted [expr {2 * $sensor_gap_after + 2}]] getBBox] xMin]
  } else {
    verdict channels [expr {[llength $channels] == 4}] \
      "[llength $channels] face-to-face channels: [join [lmap c $channels {format %.1f [expr {([lindex $c 1] - [lindex $c 0]) / double($dbu)}]}] {, }] um"
  }

  # sensor and keep-out
  if {$sensor == ""} {
    error "no instance of $sensor_master"
  }
  set box [$sensor getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set want_x [expr {[$die xMin] + [lindex $sensor_center 0] * [$die dx]}]
  set want_y [expr {[$die yMin] + [lindex $sensor_center 1] * [$die dy]}]
  set off [expr {hypot($center_x - $want_x, $center_y - $want_y) / $dbu}]
  verdict sensor_place [expr {$off <= 0.5 && [$sensor getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "centre ([um $center_x], [um $center_y]) is [format %.3f $off] um from [lindex $sensor_center 0] and [lindex $sensor_center 1] of the die, [$sensor getPlacementStatus]"

  set keepout [expr {round($sensor_keepout * $dbu)}]
  set x1 [expr {[$box xMin] - $keepout}]
  set y1 [expr {[$box yMin] - $keepout}]
  set x2 [expr {[$box xMax] + $keepout}]
  set y2 [expr {[$box yMax] + $keepout}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst != $sensor && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend intruders [$inst getName]
    }
  }
  verdict keepout_cells [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] instances in it, such as [lindex $intruders 0]" : "no instance in ([um $x1] [um $y1]) ([um $x2] [um $y2])"}]

  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set placement_blocked 1
    }
  }
  set routing_blocked {}
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      lappend routing_blocked [[$area getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer_name $keepout_layers {
    if {[lsearch $routing_blocked $layer_name] < 0} {
      lappend missing $layer_name
    }
  }
  verdict keepout_blockages [expr {$placement_blocked && [llength $missing] == 0}] \
    "placement blockage [expr {$placement_blocked ? "present" : "missing"}], routing blockages [expr {[llength $missing] ? "missing on $missing" : "on $keepout_layers"}]"

  # supply shapes in the keep-out
  set keepout_top [tcl::mathfunc::max {*}[lmap name $keepout_layers {layer_number $name}]]
  set shapes {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![overlaps $shape $x1 $y1 $x2 $y2]} {
          continue
        }
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          set bottom [layer_number [[$via getBottomLayer] getName]]
        } else {
          set bottom [layer_number [[$shape getTechLayer] getName]]
        }
        if {$bottom <= $keepout_top} {
          lappend shapes "[$net getName] on M$bottom"
        }
      }
    }
  }

  # signal wiring in the keep-out, once routed
  regsub -all {\m(ROUTED|NEW) } $nets_text "\x01&" pieces
  foreach piece [lrange [split $pieces "\x01"] 1 end] {
    set piece [lindex [split $piece ";"] 0]
    set layer_name [lindex $piece 1]
    if {![regexp {^M\d+$} $layer_name] || [layer_number $layer_name] > $keepout_top} {
      continue
    }
    set last_x ""
    set last_y ""
    foreach {match px py} [regexp -all -inline {\( ([-0-9*]+) ([-0-9*]+)(?: [-0-9]+)? \)} $piece] {
      set px [expr {$px == "*" ? $last_x : $px}]
      set py [expr {$py == "*" ? $last_y : $py}]
      set sx [expr {$last_x == "" ? $px : $last_x}]
      set sy [expr {$last_y == "" ? $py : $last_y}]
      if {min($sx, $px) <= $x2 && max($sx, $px) >= $x1 && min($sy, $py) <= $y2 && max($sy, $py) >= $y1} {
        lappend shapes "signal wire on $layer_name"
      }
      set last_x $px
      set last_y $py
    }
  }
  verdict keepout_wires [expr {[llength $shapes] == 0}] \
    [expr {[llength $shapes] ? "[llength $shapes] shapes, such as [lindex $shapes 0]" : "no supply or signal shape on M1 to M$keepout_top"}]

  if {$layout eq "wide"} {
    verdict keepout_row [expr {$y1 >= $lower_bottom && $y2 <= $band_bottom}] \
      "keep-out from [um $y1] to [um $y2] um, bank row from [um $lower_bottom] to [um $band_bottom] um"

    set gap [expr {double($gap_x2 - $gap_x1) / $dbu}]
    verdict sensor_gap [expr {abs($gap - $sensor_gap) <= double($site_width) / $dbu && $x1 >= $gap_x1 && $x2 <= $gap_x2}] \
      [format "%.3f um after pair %d from %s to %s um (settings %.2f um), keep-out from %s to %s um with %.3f and %.3f um beside it" \
        $gap $sensor_gap_after [um $gap_x1] [um $gap_x2] $sensor_gap [um $x1] [um $x2] \
        [expr {double($x1 - $gap_x1) / $dbu}] [expr {double($gap_x2 - $x2) / $dbu}]]

    # tables at the top of the band under the update pins, out of the empty edge row
    set table_insts [lmap inst $blocks {expr {[[$inst getMaster] getName] == $table_master ? $inst : [continue]}}]
    set bad {}
    foreach inst $table_insts {
      set table_box [$inst getBBox]
      set below_top [expr {[$die yMax] - [$table_box yMax]}]
      if {[$table_box yMin] < $band_bottom || $below_top < $row_height || $below_top > 2 * $row_height} {
        lappend bad "[$inst getName] from [um [$table_box yMin]] to [um [$table_box yMax]] um"
      }
    }
    set table_x1 [tcl::mathfunc::min {*}[lmap inst $table_insts {[$inst getBBox] xMin}]]
    set table_x2 [tcl::mathfunc::max {*}[lmap inst $table_insts {[$inst getBBox] xMax}]]
    lassign $north_update_span update_x1 update_x2
    if {$table_x1 < $update_x1 * $dbu || $table_x2 > $update_x2 * $dbu} {
      lappend bad "the tables from [um $table_x1] to [um $table_x2] um leave the update pins' span of $update_x1 to $update_x2 um"
    }
    verdict tables [expr {[llength $bad] == 0}] \
      [expr {[llength $bad] ? [join $bad {; }] : "[llength $table_insts] tables from [um $table_x1] to [um $table_x2] um under the update pins, their tops [um $below_top] um under the north edge and below its empty row"}]
  } else {
    verdict keepout_row [expr {$y1 >= $lower_bottom && $y2 <= $band_bottom}] \
      "keep-out from [um $y1] to [um $y2] um, second-level row from [um $lower_bottom] to [um $band_bottom] um"
  }

  # pin sides
  set wrong {}
  set ports 0
  set sensor_channel {}
  foreach channel $channels {
    if {$center_x > [lindex $channel 0] && $center_x < [lindex $channel 1]} {
      set sensor_channel $channel
    }
  }
  if {$layout eq "wide"} {
    set pin_spans {}
    foreach {groups span} {north_ring_pins north_ring_span north_lookup_pins north_lookup_span north_clock_pins
                           north_clock_span north_update_pins north_update_span west_ring_pins ring_pin_span
                           east_ring_pins ring_pin_span} {
      if {[info exists $groups] && [info exists $span]} {
        foreach group [set $groups] {
          dict set pin_spans $group [set $span]
        }
      }
    }

    # each core chain's ports at the mouth of the channel or gap nearest the middle of its strip of the width
    set mouths [concat $channels [list [list $gap_x1 $gap_x2]]]
    set core_chains [expr {$scan_chains - 1}]
    set strip [expr {double([$die dx]) / $core_chains}]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
      set middle [expr {($chain + 0.5) * $strip}]
      set distances [lmap mouth $mouths {expr {abs(([lindex $mouth 0] + [lindex $mouth 1]) / 2.0 - $middle)}}]
      set chain_mouth($chain) [lindex $mouths [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
    }
    set heights {}
  }
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set name [$term getName]
    set pin [$term getBBox]
    set edge ""
    set tolerance [expr {$dbu}]
    if {[$pin xMin] - [$die xMin] < $tolerance} {
      set edge west
    } elseif {[$die xMax] - [$pin xMax] < $tolerance} {
      set edge east
    } elseif {[$pin yMin] - [$die yMin] < $tolerance} {
      set edge south
    } elseif {[$die yMax] - [$pin yMax] < $tolerance} {
      set edge north
    }
    set want ""
    foreach {pattern side} $pin_sides {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$want == "" || $edge != $want} {
      lappend wrong "$name on the [expr {$edge == "" ? "inside" : $edge}] edge, wanted [expr {$want == "" ? "no rule" : $want}]"
    } elseif {$layout eq "wide"} {
      # span of its group along the edge, the mouth nearest its strip for a core chain, the sensor gap for the rest
      regsub {\[\d+\]$} $name {} group
      set along [expr {$edge in {west east} ? $pin_y : $pin_x}]
      if {[dict exists $pin_spans $group]} {
        lassign [dict get $pin_spans $group] low high
        if {$along < $low * $dbu || $along > $high * $dbu} {
          lappend wrong "$name at [um $along] um, outside $low to $high um"
        }
      } elseif {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain] && $chain < $core_chains} {
        lassign $chain_mouth($chain) mouth_x1 mouth_x2
        if {$pin_x < $mouth_x1 || $pin_x > $mouth_x2} {
          lappend wrong "$name at [um $pin_x] um, not at the mouth from [um $mouth_x1] to [um $mouth_x2] um nearest its strip"
        }
      } elseif {[string match scan_* $name]} {
        if {$pin_x < $gap_x1 || $pin_x > $gap_x2} {
          lappend wrong "$name at [um $pin_x] um, not at the mouth of the sensor gap"
        }
      } else {
        lappend wrong "$name has no place in the settings"
      }
      if {[string match ring_* $name]} {
        dict set heights $name $pin_y
      }
    } elseif {$edge == "west" && ($pin_y < $band_bottom || $pin_y > $band_top)} {
      lappend wrong "$name outside the band"
    } elseif {[string match ring_* $name] || [string match scan_* $name] || [string match *_ring* $name]} {
      if {$sensor_channel == {} || $pin_x < [lindex $sensor_channel 0] || $pin_x > [lindex $sensor_channel 1]} {
        lappend wrong "$name not over the sensor's channel"
      }
    }
  }
  if {$layout eq "wide"} {
    # the ring's output bit for bit at the height of its input, so that slices side by side join by straight wires
    dict for {name height} $heights {
      set partner [string map {ring_out_ ring_in_} $name]
      if {[string match ring_out_* $name] && (![dict exists $heights $partner] || [dict get $heights $partner] != $height)} {
        lappend wrong "$name at [um $height] um, not at the height of $partner"
      }
    }
  }
  set placed_text [expr {$layout eq "wide" ? "groups in their spans, scan pins at the mouths nearest their strips and the sensor gap, ring outputs at their inputs' heights" : "lookup pins at the band, ring and scan pins at the sensor's channel"}]
  verdict pin_sides [expr {[llength $wrong] == 0 && $ports > 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] pins, such as [join [lrange $wrong 0 2] {; }]" : "$ports pins on their edges, $placed_text"}]

  # routing layers
  set top_layer ""
  set limits [open [file join [file dirname [info script]] .. signoff hornet_lpm.limits.toml]]
  set section ""
  foreach line [split [read $limits] "\n"] {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
      continue
    }
    if {$section == "routing" && [regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> top_layer]} {
      break
    }
  }
  close $limits
  if {$top_layer == ""} {
    error "no top_layer under \[routing\] in the limits"
  }
  set top [layer_number $top_layer]
  set layers_ok [expr {[layer_number [lindex $signal_layers 1]] <= $top && [layer_number [lindex $clock_layers 1]] <= $top
                       && [layer_number [lindex $signal_layers 0]] >= 1 && [layer_number [lindex $clock_layers 0]] >= 1}]
  set routed_above {}
  foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $nets_text] {
    if {[layer_number $layer_name] > $top} {
      lappend routed_above $layer_name
    }
  }
  set layers_ok [expr {$layers_ok && [llength $routed_above] == 0}]
  verdict routing_layers $layers_ok \
    "settings route signals on [join $signal_layers -] and clocks on [join $clock_layers -], [llength $routed_above] signal wires above $top_layer, the specification's top"

  # scan
  set flops {}
  set plain {}
  set spare_flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [string match $spare_prefix* [$inst getName]]} {
      lappend spare_flops $inst
    } elseif {[is_scan_flop $inst]} {
      lappend flops $inst
    } elseif {[is_flop [$inst getMaster]]} {
      lappend plain [$inst getName]
    }
  }
  verdict scan_flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    [expr {[llength $plain] ? "[llength $plain] flops without scan, such as [lindex $plain 0]" : "[llength $flops] scan flops, no other flop, and [llength $spare_flops] spare scan flops"}]

  # spare flops stay out of the chains, with scan input and enable held low by a tie cell
  set untied {}
  foreach inst $spare_flops {
    foreach pin {SI SE} {
      set net [[$inst findITerm $pin] getNet]
      set tied 0
      if {$net != "NULL"} {
        foreach term [$net getITerms] {
          if {[$term isOutputSignal] && [string match TIELO* [[[$term getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend untied [$inst getName]/$pin
      }
    }
  }
  verdict spare_flops [expr {[llength $untied] == 0}] \
    [expr {[llength $untied] ? "[llength $untied] spare scan pins not held low, such as [lindex $untied 0]" : "[llength $spare_flops] spare flops with SI and SE held low"}]

  # scan_en tree: SE pins reached through buffers and inverters, and how many of them see it inverted
  set enable_loads 0
  set enable_inverted 0
  set enable_inverters 0
  set enable_worst 0
  set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$term getInst]
      if {[[$term getMTerm] getName] == "SE"} {
        incr enable_loads
        incr enable_inverted $inverted
      } elseif {[single_input $inst] != "" && [output_of $inst] != "" && [[output_of $inst] getNet] != "NULL"} {
        set inverter [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
        incr enable_inverters $inverter
        lappend pending [list [[output_of $inst] getNet] [expr {$inverted ^ $inverter}]]
      }
    }
    set enable_worst [expr {max($enable_worst, $fanout)}]
  }
  set gates 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SE] != "NULL" && ![string match $spare_prefix* [$inst getName]]} {
      incr gates
    }
  }

  # The settings' fanout bound is the one that placement builds the tree to. The clock tree, routing and ECO
  # stages repair timing without it and merge or rebuild parts of the tree, so once the clock trees are built
  # the tree is judged on its reach and polarity only, and the sign-off command's electrical checks judge its nets.
  set clock_tree_built 0
  foreach clock [lsort -unique $scan_chain_clocks] {
    set port_loads [lmap term [[[$block findBTerm $clock] getNet] getITerms] {
      expr {[$term isInputSignal] ? [[[$term getInst] getMaster] getName] : [continue]}
    }]
    if {[llength $port_loads] > 0 && [llength [lsearch -all -inline -not -regexp $port_loads {^(BUF|HB|INV|CKINV)}]] == 0} {
      set clock_tree_built 1
    }
  }
  if {$stage == "floorplan"} {
    set tree_ok 1
    set bound_text "settings $max_fanout, the tree comes with placement"
  } elseif {$clock_tree_built} {
    set tree_ok 1
    set bound_text "not judged: the settings' $max_fanout binds the placed tree, and this layout has clock trees, so timing repair since placement has reshaped it"
  } else {
    set tree_ok [expr {$enable_worst <= $max_fanout}]
    set bound_text "settings $max_fanout"
  }
  verdict scan_enable [expr {$enable_loads == $gates && $enable_inverted == 0 && $tree_ok}] \
    "scan_en reaches $enable_loads of $gates SE pins through $enable_inverters inverters, $enable_inverted SE pins inverted; largest fanout in its tree $enable_worst ($bound_text)"

  if {$stage == "floorplan"} {
    puts "NOTE chains: not judged before the chains are stitched (CHECK_STAGE=floorplan)"
  } else {
    set on_chain {}
    set problems {}
    set lengths {}
    for {set index 0} {$index < $scan_chains} {incr index} {
      set want_clock [lindex $scan_chain_clocks $index]
      set term [$block findBTerm "scan_in\[$index\]"]
      if {$term == "NULL" || [$term getNet] == "NULL"} {
        lappend problems "scan_in\[$index\] drives nothing"
        continue
      }
      set net [$term getNet]
      set length 0
      set last ""
      while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
          lappend problems "chain $index forks or stops after $length flops at [$net getName] ([join [lmap l $loads {expr {[lindex $l 0] == "port" ? [lindex $l 1] : [[lindex $l 1] getName]}}] {, }])"
          break
        }
        lassign [lindex $loads 0] kind item
        if {$kind == "port"} {
          if {$item != "scan_out\[$index\]"} {
            lappend problems "chain $index ends at $item"
          }
          break
        }
        if {[dict exists $on_chain [$item getName]]} {
          lappend problems "chain $index meets [$item getName] twice"
          break
        }
        dict set on_chain [$item getName] $index
        incr length
        set last $item
        if {[clock_of $item] != $want_clock} {
          lappend problems "chain $index has [$item getName] on [clock_of $item]"
        }
        set net [[$item findITerm QN] getNet]
        if {$net == "NULL"} {
          lappend problems "chain $index stops at [$item getName]"
          break
        }
      }
      lappend lengths $length
      if {$last != ""} {
        lassign [trace_back [[$last findITerm D] getNet]] kind origin
        set first_stage [expr {[string match $synchronizer_first_stage [$last getName]]
                               || ($kind == "port" && [lsearch $asynchronous_inputs $origin] >= 0)}]
        if {$first_stage} {
          lappend problems "chain $index ends on the synchronizer first stage [$last getName]"
        }
      }
    }
    foreach inst $spare_flops {
      if {[dict exists $on_chain [$inst getName]]} {
        lappend problems "spare [$inst getName] on chain [dict get $on_chain [$inst getName]]"
      }
    }
    set missing 0
    foreach inst $flops {
      if {![dict exists $on_chain [$inst getName]]} {
        incr missing
      }
    }
    verdict scan_chains [expr {[llength $problems] == 0 && $missing == 0}] \
      [expr {[llength $problems] || $missing ? "[join [lrange $problems 0 3] {; }]; $missing flops on no chain" : "$scan_chains chains of [join $lengths {, }] flops on $scan_chain_clocks"}]
  }
} message]} {
  puts "FAIL check: $message"
  exit 1
}

if {$failures > 0} {
  puts "FAIL floorplan check: $failures failures"
  exit 1
}
puts "PASS floorplan check"
exit 0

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
  for {set index 0} {$index < 7} {incr index} {
    set left [lindex $lower_sorted $index]
    set right [lindex $lower_sorted [expr {$index + 1}]]
    if {[dict get $pin_edges [$left getName]] == "east" && [dict get $pin_edges [$right getName]] == "west"} {
      lappend channels [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
    }
  }
  verdict channels [expr {[llength $channels] == 4}] \
    "[llength $channels] face-to-face channels: [join [lmap c $channels {format %.1f [expr {([lindex $c 1] - [lindex $c 0]) / double($dbu)}]}] {, }] um"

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

  verdict keepout_row [expr {$y1 >= $lower_bottom && $y2 <= $band_bottom}] \
    "keep-out from [um $y1] to [um $y2] um, second-level row from [um $lower_bottom] to [um $band_bottom] um"

  # pin sides
  set wrong {}
  set ports 0
  set sensor_channel {}
  foreach channel $channels {
    if {$center_x > [lindex $channel 0] && $center_x < [lindex $channel 1]} {
      set sensor_channel $channel
    }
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
    } elseif {$edge == "west" && ($pin_y < $band_bottom || $pin_y > $band_top)} {
      lappend wrong "$name outside the band"
    } elseif {[string match ring_* $name] || [string match scan_* $name] || [string match *_ring* $name]} {
      if {$sensor_channel == {} || $pin_x < [lindex $sensor_channel 0] || $pin_x > [lindex $sensor_channel 1]} {
        lappend wrong "$name not over the sensor's channel"
      }
    }
  }
  verdict pin_sides [expr {[llength $wrong] == 0 && $ports > 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] pins, such as [join [lrange $wrong 0 2] {; }]" : "$ports pins on their edges, lookup pins at the band, ring and scan pins at the sensor's channel"}]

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
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    } elseif {[is_flop [$inst getMaster]]} {
      lappend plain [$inst getName]
    }
  }
  verdict scan_flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    [expr {[llength $plain] ? "[llength $plain] flops without scan, such as [lindex $plain 0]" : "[llength $flops] scan flops, no other flop"}]

  set enable_loads 0
  set enable_worst 0
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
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
      } elseif {[single_input $inst] != "" && [output_of $inst] != ""} {
        lappend pending [[output_of $inst] getNet]
      }
    }
    set enable_worst [expr {max($enable_worst, $fanout)}]
  }
  set gates 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SE] != "NULL"} {
      incr gates
    }
  }
  set tree_ok [expr {$stage == "floorplan" || $enable_worst <= $max_fanout}]
  verdict scan_enable [expr {$enable_loads == $gates && $tree_ok}] \
    "scan_en reaches $enable_loads of $gates SE pins, largest fanout in its tree $enable_worst (settings $max_fanout[expr {$stage == "floorplan" ? ", the tree comes with placement" : ""}])"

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
    set missing [expr {[llength $flops] - [dict size $on_chain]}]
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

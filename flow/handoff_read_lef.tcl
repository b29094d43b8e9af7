source [file join [file dirname [info script]] settings.tcl]
set handoff_dir $::env(HANDOFF_OUT)
set final $::env(HANDOFF_FINAL)
set supply_layer M9
set mesh_layers {M8 M9}
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set failures {}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

# reads a view and keeps its warnings and errors as failures
proc quietly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    lappend ::failures "[lindex $command 0]: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      lappend ::failures "[lindex $command 0]: [string trim $line]"
    }
  }
}

read_lef $tech_lef
quietly [list read_lef $handoff_dir/hornet_sensor.lef]
quietly [list read_lef $handoff_dir/$top.lef]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "FAIL handoff lef: $handoff_dir/$top.lef holds no macro $top"
  exit 1
}
set sensor [[ord::get_db] findMaster hornet_sensor]
expect {$sensor ne "NULL"} "the sensor's LEF holds no hornet_sensor"

# outline against the final DEF
set file [open $final/6_final.def]
set header [read $file 10000]
close $file
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units]
    || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x1 y1 x2 y2]} {
  puts "FAIL handoff lef: no units or die area at the head of $final/6_final.def"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
expect {[$master getType] eq "BLOCK"} "class [$master getType], not BLOCK"
expect {abs($width * $def_units - ($x2 - $x1) * $dbu) < 1 && abs($height * $def_units - ($y2 - $y1) * $dbu) < 1} \
  "size [expr {double($width) / $dbu}] by [expr {double($height) / $dbu}] um, not the final DEF's die"

# signal pins on the boundary, on the layer of their edge
set edges [dict create]
set supply_shapes [dict create]
foreach term [$master getMTerms] {
  set name [$term getName]
  set boxes {}
  foreach pin [$term getMPins] {
    lappend boxes {*}[$pin getGeometry]
  }
  if {[$term getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      set layer_name [[$box getTechLayer] getName]
      expect {$layer_name eq $supply_layer} "$name has a shape on $layer_name"
      dict lappend supply_shapes "$name $layer_name" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  if {[llength $boxes] != 1} {
    lappend failures "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer_name [[$box getTechLayer] getName]
  set edge ""
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == $height} {
    set edge north
  }
  if {$edge eq ""} {
    lappend failures "$name lies off the boundary"
    continue
  }
  set wanted [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  expect {$layer_name eq $wanted} "$name on the $edge edge is on $layer_name, not $wanted"
  dict lappend edges "$edge $layer_name" $name
}
set summary {}
dict for {key names} $edges {
  lappend summary "[llength $names] $key"
}
puts "readback lef: $top [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, signal pins [join $summary {, }]"

# every bump on a pin shape of its net
set file [open $::env(HANDOFF_SOURCES)]
set text [read $file]
close $file
set pins {}
foreach net {VDD VSS VDD_SNS} {
  set points {}
  if {[regexp -line "^\\s*sources\\.$net\\s*=\\s*(.*)$" $text -> found]} {
    set points [regexp -all -inline {\[\s*"\w+"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $found]
  }
  set key "$net $supply_layer"
  set shapes [expr {[dict exists $supply_shapes $key] ? [dict get $supply_shapes $key] : {}}]
  set bare 0
  foreach {point x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set covered 0
    foreach shape $shapes {
      lassign $shape left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set covered 1
        break
      }
    }
    incr bare [expr {!$covered}]
  }
  set bumps [expr {[llength $points] / 3}]
  expect {[llength $shapes] > 0 && $bumps > 0 && $bare == 0} \
    "$net has [llength $shapes] pin shapes, $bare of its $bumps bumps on none of them"
  lappend pins "$net [expr {$bumps - $bare}] of $bumps bumps on [llength $shapes] shapes"
}
puts "readback lef: supply pins on $supply_layer: [join $pins {, }]"

# obstructions
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set layers [lsort [dict keys $obstructions]]
expect {$layers eq [lsort $obstruction_layers]} "obstructions on [join $layers { }], not on [join $obstruction_layers { }]"
puts "readback lef: obstructions on [join $layers { }]"
if {$sensor ne "NULL"} {
  puts "readback lef: hornet_sensor [expr {double([$sensor getWidth]) / $dbu}] x [expr {double([$sensor getHeight]) / $dbu}] um, [llength [$sensor getMTerms]] pins"
}

# the part of a rectangle that a list of rectangles leaves bare
proc uncovered {shape covers} {
  set bare [list $shape]
  foreach cover $covers {
    lassign $cover left bottom right top
    set rest {}
    foreach piece $bare {
      lassign $piece x1 y1 x2 y2
      if {$left >= $x2 || $right <= $x1 || $bottom >= $y2 || $top <= $y1} {
        lappend rest $piece
        continue
      }
      if {$x1 < $left} {
        lappend rest [list $x1 $y1 $left $y2]
      }
      if {$x2 > $right} {
        lappend rest [list $right $y1 $x2 $y2]
      }
      set x1 [expr {max($x1, $left)}]
      set x2 [expr {min($x2, $right)}]
      if {$y1 < $bottom} {
        lappend rest [list $x1 $y1 $x2 $bottom]
      }
      if {$y2 > $top} {
        lappend rest [list $x1 $top $x2 $y2]
      }
    }
    set bare $rest
    if {[llength $bare] == 0} {
      break
    }
  }
  return $bare
}

# every M8 and M9 shape of the final DEF must lie on a pin shape of its own net or under an obstruction of its
# layer, so that the chip can't put its wiring on the block's mesh unseen
foreach lef [concat $cell_lefs [lsearch -all -inline -not $macro_lefs */hornet_sensor.lef]] {
  read_lef $lef
}
read_def $final/6_final.def
set block [ord::get_db_block]
set origin_x [[$block getDieArea] xMin]
set origin_y [[$block getDieArea] yMin]
set checked [dict create]
set bare_shapes {}
set mesh_shapes [dict create]

proc check_shape {net layer_name kind left bottom right top} {
  if {$layer_name ni $::mesh_layers} {
    return
  }
  set shape [list [expr {$left - $::origin_x}] [expr {$bottom - $::origin_y}] \
    [expr {$right - $::origin_x}] [expr {$top - $::origin_y}]]
  set covers {}
  if {[dict exists $::supply_shapes "$net $layer_name"]} {
    lappend covers {*}[dict get $::supply_shapes "$net $layer_name"]
  }
  if {[dict exists $::obstructions $layer_name]} {
    lappend covers {*}[dict get $::obstructions $layer_name]
  }
  dict incr ::checked "$layer_name $kind"
  if {$kind ne "regular"} {
    dict lappend ::mesh_shapes "$net $layer_name" $shape
  }
  if {[llength [uncovered $shape $covers]] > 0} {
    lappend ::bare_shapes [format "%s %s %s (%g %g %g %g)" $net $layer_name $kind \
      {*}[lmap value $shape {expr {double($value) / $::dbu}}]]
  }
}

proc check_via {net via kind x y} {
  foreach box [$via getBoxes] {
    check_shape $net [[$box getTechLayer] getName] $kind [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set walked 0
foreach net [$block getNets] {
  set name [$net getName]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        check_shape $name [[$box getTechLayer] getName] special [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      check_via $name $via via $x $y
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    incr walked
    if {![$shape isVia]} {
      check_shape $name [[$shape getTechLayer] getName] regular [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    if {[[$via getTopLayer] getName] in $mesh_layers || [[$via getBottomLayer] getName] in $mesh_layers} {
      set bounds [$via getBBox]
      check_via $name $via regular [expr {[$shape xMin] - [$bounds xMin]}] [expr {[$shape yMin] - [$bounds yMin]}]
    }
  }
}

# pin shapes on the net's own metal
set phantom 0
dict for {key shapes} $supply_shapes {
  set metal [expr {[dict exists $mesh_shapes $key] ? [dict get $mesh_shapes $key] : {}}]
  foreach pin_shape $shapes {
    if {[llength [uncovered $pin_shape $metal]] > 0} {
      incr phantom
      lappend failures "$key pin shape ([join [lmap value $pin_shape {expr {double($value) / $dbu}}] { }]) is not the net's metal in the final DEF"
    }
  }
}

set counts {}
set total 0
foreach layer_name $mesh_layers {
  set parts {}
  foreach kind {special via regular} {
    set count [expr {[dict exists $checked "$layer_name $kind"] ? [dict get $checked "$layer_name $kind"] : 0}]
    lappend parts "$count $kind"
    incr total $count
  }
  lappend counts "$layer_name [join $parts { }]"
}
set pin_counts [lmap net {VDD VSS VDD_SNS} {
  string cat "$net " [expr {[dict exists $supply_shapes "$net $supply_layer"] ? [llength [dict get $supply_shapes "$net $supply_layer"]] : 0}]
}]
puts "readback lef: mesh of the final DEF, $total shapes checked ([join $counts {, }]) of $walked routed shapes, [llength $bare_shapes] off the pins and obstructions, $phantom pin shapes off the metal; pins [join $pin_counts {, }]; obstructions [join $layers { }]"
expect {[dict exists $checked "M9 special"] && [dict exists $checked "M8 special"] && $walked > 0} \
  "the final DEF has no M8 or M9 supply wiring or no routing"
if {[llength $bare_shapes] > 0} {
  lappend failures "[llength $bare_shapes] M8 or M9 shapes neither on a pin of their net nor under an obstruction, [join [lrange $bare_shapes 0 2] {, }]"
}

if {[llength $failures] > 0} {
  puts "FAIL handoff lef: [join [lrange $failures 0 4] {; }]"
  exit 1
}
puts "PASS handoff lef"

source [file join [file dirname [info script]] settings.tcl]
set handoff_dir $::env(HANDOFF_OUT)
set final $::env(HANDOFF_FINAL)
set supply_layer M9
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set failures {}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

read_lef $tech_lef
read_lef $handoff_dir/hornet_sensor.lef
read_lef $handoff_dir/$top.lef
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
      expect {[[$box getTechLayer] getName] eq $supply_layer} "$name has a shape on [[$box getTechLayer] getName]"
    }
    dict set supply_shapes $name $boxes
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

# supply pins at the bumps, one at each
set file [open $::env(HANDOFF_SOURCES)]
set text [read $file]
close $file
set pins {}
foreach net {VDD VSS VDD_SNS} {
  set points {}
  if {[regexp -line "^\\s*sources\\.$net\\s*=\\s*(.*)$" $text -> found]} {
    set points [regexp -all -inline {\[\s*"\w+"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $found]
  }
  set shapes [expr {[dict exists $supply_shapes $net] ? [dict get $supply_shapes $net] : {}}]
  set bare 0
  foreach {point x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set covered 0
    foreach box $shapes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set covered 1
      }
    }
    incr bare [expr {!$covered}]
  }
  set bumps [expr {[llength $points] / 3}]
  expect {[llength $shapes] == $bumps && $bumps > 0 && $bare == 0} "$net has [llength $shapes] pins for $bumps bumps, $bare bumps without a pin"
  lappend pins "$net [llength $shapes] for $bumps bumps"
}
puts "readback lef: supply pins on $supply_layer: [join $pins {, }]"

# obstructions
set layers {}
foreach box [$master getObstructions] {
  lappend layers [[$box getTechLayer] getName]
}
set layers [lsort -unique $layers]
expect {[lsort $layers] eq [lsort $signal_layers]} "obstructions on [join $layers { }], not on [join $signal_layers { }]"
puts "readback lef: obstructions on [join $layers { }]"
if {$sensor ne "NULL"} {
  puts "readback lef: hornet_sensor [expr {double([$sensor getWidth]) / $dbu}] x [expr {double([$sensor getHeight]) / $dbu}] um, [llength [$sensor getMTerms]] pins"
}

if {[llength $failures] > 0} {
  puts "FAIL handoff lef: [join [lrange $failures 0 4] {; }]"
  exit 1
}
puts "PASS handoff lef"

source [file join [file dirname [info script]] settings.tcl]
set final $::env(HANDOFF_FINAL)
set handoff_dir $::env(HANDOFF_OUT)
set supply_layer M9
set mesh_layers {M8 M9}
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $final/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set layer [$tech findLayer $supply_layer]

# mesh figures from the block origin: direction, width and the lines on the most common pitch, then each shape
# that is off that pitch or shorter than the die
proc mesh_summary {net layer_name} {
  set die [$::block getDieArea]
  set vertical [expr {[[$::tech findLayer $layer_name] getDirection] eq "VERTICAL"}]
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set x1 [expr {[$box xMin] - [$die xMin]}]
      set x2 [expr {[$box xMax] - [$die xMin]}]
      set y1 [expr {[$box yMin] - [$die yMin]}]
      set y2 [expr {[$box yMax] - [$die yMin]}]
      lappend shapes [expr {$vertical ? [list $x1 $x2 $y1 $y2] : [list $y1 $y2 $x1 $x2]}]
    }
  }
  set shapes [lsort -integer -index 0 [lsort -integer -index 2 [lsort -unique $shapes]]]
  if {[llength $shapes] == 0} {
    return
  }
  lassign [expr {$vertical ? {x y} : {y x}}] across along
  set length [expr {$vertical ? [$die dy] : [$die dx]}]
  set widths [lsort -unique -integer [lmap shape $shapes {expr {[lindex $shape 1] - [lindex $shape 0]}}]]
  set centers [lsort -unique -integer [lmap shape $shapes {expr {([lindex $shape 0] + [lindex $shape 1]) / 2}}]]

  set steps [dict create]
  foreach low [lrange $centers 0 end-1] high [lrange $centers 1 end] {
    dict incr steps [expr {$high - $low}]
  }
  set pitch 0
  set most 0
  dict for {step count} $steps {
    if {$count > $most} {
      set pitch $step
      set most $count
    }
  }
  set first [lindex $centers 0]
  set grid [list $first]
  if {$pitch > 0} {
    foreach center $centers {
      if {[expr {$center + $pitch}] in $centers} {
        set first $center
        break
      }
    }
    set grid [lmap center $centers {expr {$center >= $first && ($center - $first) % $pitch == 0 ? $center : [continue]}}]
  }

  set lines [format "%s = %g" $across [expr {double($first) / $::dbu}]]
  if {[llength $grid] > 1} {
    append lines [format " + %gk" [expr {double($pitch) / $::dbu}]]
  }
  append lines " um"
  if {[llength $grid] > 1} {
    append lines [format " (k = 0 to %d)" [expr {([lindex $grid end] - $first) / $pitch}]]
  }
  puts [format "mesh: %s %s %s, %d shapes %s um wide, %d lines at %s" [$net getName] $layer_name \
    [expr {$vertical ? "vertical" : "horizontal"}] [llength $shapes] \
    [join [lmap width $widths {expr {double($width) / $::dbu}}] /] [llength $grid] $lines]
  foreach shape $shapes {
    lassign $shape low high start end
    if {(($low + $high) / 2) in $grid && $start <= 0 && $end >= $length} {
      continue
    }
    puts [format "mesh: %s %s   %s %g to %g, %s %g to %g um" [$net getName] $layer_name \
      $across [expr {double($low) / $::dbu}] [expr {double($high) / $::dbu}] \
      $along [expr {double($start) / $::dbu}] [expr {double($end) / $::dbu}]]
  }
}

# supply pins: every M9 shape of the supply nets' own wiring, so that the chip sees the whole strap under a
# bump or a strap of its own
foreach name {VDD VSS VDD_SNS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  set count 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  if {$count == 0} {
    error "$name has no $supply_layer wiring"
  }
  puts "abstract: $name $count pin shapes on $supply_layer"
  foreach layer_name $mesh_layers {
    mesh_summary $net $layer_name
  }
}

set abstract $handoff_dir/work/${top}_bloated.lef
write_abstract_lef -bloat_occupied_layers $abstract

# obstructions: the die on each signal layer and on M8. The block feeds its M8 from its own M9 straps and the chip
# has no use for it, so M8 is closed to the chip's wiring; M9 stays open around the pins.
set file [open $abstract]
set text [read $file]
close $file
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set obstructions "  OBS\n"
foreach name $obstruction_layers {
  append obstructions "    LAYER $name ;\n      RECT 0 0 $width $height ;\n"
}
append obstructions "  END\n"
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text] != 1} {
  error "$abstract has no obstruction section"
}
set file [open $handoff_dir/$top.lef w]
puts -nonewline $file $text
close $file
puts "abstract: obstructions on [join $obstruction_layers { }], $width by $height um"

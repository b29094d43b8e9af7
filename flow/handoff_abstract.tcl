source [file join [file dirname [info script]] settings.tcl]
set final $::env(HANDOFF_FINAL)
set handoff_dir $::env(HANDOFF_OUT)
set sources $::env(HANDOFF_SOURCES)
set supply_layer M9
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $final/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set layer [$tech findLayer $supply_layer]

# bump points: the feed points of the sign-off configuration
set file [open $sources]
set text [read $file]
close $file
set bumps [dict create]
foreach {line net points} [regexp -all -inline -line {^\s*sources\.(\w+)\s*=\s*(\[.*\])\s*$} $text] {
  foreach {point name x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points] {
    if {$name ne $supply_layer} {
      error "$sources: a $net feed point on $name, not on $supply_layer"
    }
    dict lappend bumps $net [list $x $y]
  }
}
foreach net {VDD VSS VDD_SNS} {
  if {![dict exists $bumps $net]} {
    error "$sources gives no feed point for $net"
  }
}

# the net's own strap under each bump, which sets the pin's width; a point off every strap means the feed points
# belong to another layout
proc strap_under {net x y} {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $::layer} {
        continue
      }
      if {$x >= [$shape xMin] && $x <= [$shape xMax] && $y >= [$shape yMin] && $y <= [$shape yMax]} {
        return $shape
      }
    }
  }
  return ""
}

# supply pins at the bumps in place of the whole mesh
dict for {name points} $bumps {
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
  $term setIoType INOUT
  foreach point $points {
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap [strap_under $net $x $y]
    if {$strap eq ""} {
      error "the $name feed point at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) lies on no $supply_layer strap of $name"
    }
    set half [expr {min([$strap xMax] - [$strap xMin], [$strap yMax] - [$strap yMin]) / 2}]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer [expr {max($x - $half, [$strap xMin])}] [expr {max($y - $half, [$strap yMin])}] \
      [expr {min($x + $half, [$strap xMax])}] [expr {min($y + $half, [$strap yMax])}]
    $pin setPlacementStatus FIRM
  }
  puts "abstract: $name [llength $points] pins on $supply_layer"
}

set abstract $handoff_dir/work/${top}_bloated.lef
write_abstract_lef -bloat_occupied_layers $abstract

# obstructions: the die on each signal layer; M8 and M9 stay open for the bump pins although the block's own mesh
# fills them, so the top must keep its wiring on those layers off the block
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

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir/reports
set sites_in $out_dir/reports/3_1_spare.points
set sites_out $out_dir/reports/3_1_spare.clusters

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# logic cells, ports and obstacles for the cluster sites
set file [open $sites_in w]
set core [$block getCoreArea]
puts $file "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    set halo [expr {round($macro_halo * $dbu)}]
    puts $file "obstacle [microns [expr {[$box xMin] - $halo}]] [microns [expr {[$box yMin] - $halo}]]\
      [microns [expr {[$box xMax] + $halo}]] [microns [expr {[$box yMax] + $halo}]]"
    continue
  }
  if {[$master getName] eq $tap_cell} {
    continue
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    error "[$inst getName] is already in the design"
  }
  puts $file "cell [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
  incr logic_cells
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "obstacle [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
foreach term [$block getBTerms] {
  set box [$term getBBox]
  puts $file "port [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# the ring node's own registers and gates, the loads of clk_ring
set ring_x 0
set ring_y 0
set ring_loads 0
foreach term [[$block findNet clk_ring] getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set ring_x [expr {$ring_x + ([$box xMin] + [$box xMax]) / 2}]
  set ring_y [expr {$ring_y + ([$box yMin] + [$box yMax]) / 2}]
  incr ring_loads
}
if {$ring_loads == 0} {
  error "clk_ring drives no register"
}
puts $file "ring [microns [expr {$ring_x / $ring_loads}]] [microns [expr {$ring_y / $ring_loads}]]"
close $file

# cluster sites: every free square of the core within the radius of a site, and enough sites for the share
set logic_spares 0
foreach {kind master count} $spare_cluster {
  if {![string match TIE* $master]} {
    incr logic_spares $count
  }
}
set minimum_clusters [expr {int(ceil($spare_share * $logic_cells / $logic_spares))}]
set python [from_env PYTHON_EXE python3]
exec $python [file join [file dirname [info script]] spare_sites.py] $sites_in $sites_out \
  --radius $spare_radius --minimum $minimum_clusters --ring $spare_ring_clusters >@ stdout 2>@ stderr

# clusters: the spares side by side from the site, legalized with the rest below
set clocks [list [$block findNet clk_core] [$block findNet clk_ring]]
if {"NULL" in $clocks} {
  error "clk_core or clk_ring has no net"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [expr {round($spare_row_width * $dbu)}]
set spares {}
set tie_nets {}
set file [open $sites_out]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line cluster x y ring
  set prefix [format "%sc%02d_" $spare_prefix $cluster]
  set contents $spare_cluster
  if {$ring} {
    lappend contents ring_flop $spare_ring_flop 1
  }
  set inputs {}
  set left [expr {round($x * $dbu) - $row_width / 2}]
  set bottom [expr {round($y * $dbu) - $row_height}]
  set offset 0
  set row 0
  foreach {kind master_name count} $contents {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master $prefix$kind$index]
      if {$offset > 0 && $offset + [$master getWidth] > $row_width} {
        set offset 0
        incr row
      }
      $inst setLocation [expr {$left + $offset}] [expr {$bottom + $row * $row_height}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth]}]
      lappend spares $inst
      foreach term [$inst getITerms] {
        set name [[$term getMTerm] getName]
        if {![$term isInputSignal]} {
          continue
        }
        if {$name eq "CLK"} {
          $term connect [lindex $clocks [expr {$kind eq "ring_flop"}]]
        } else {
          lappend inputs $term
        }
      }
    }
  }

  # inputs held low in groups, each by its own tie cell
  set tie_master [[ord::get_db] findMaster $spare_tie]
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set index [expr {$first / $spare_tie_fanout}]
    set tie [odb::dbInst_create $block $tie_master ${prefix}tielo$index]
    if {$offset + [$tie_master getWidth] > $row_width} {
      set offset 0
      incr row
    }
    $tie setLocation [expr {$left + $offset}] [expr {$bottom + $row * $row_height}]
    $tie setPlacementStatus PLACED
    set offset [expr {$offset + [$tie_master getWidth]}]
    lappend spares $tie
    set net [odb::dbNet_create $block ${prefix}tie$index]
    lappend tie_nets $net
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        $term connect $net
      }
    }
    foreach term [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $term connect $net
    }
  }
}
close $file
connect_supplies

# legalize, then hold the spares where they are and keep every later step off them
detailed_placement
check_placement -verbose
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# distance from each logic cell to the nearest cluster with a flop
set flops {}
foreach inst $spares {
  if {[string match *flop* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set worst 0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master getName] eq $tap_cell || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach flop $flops {
    set distance [expr {abs($x - [lindex $flop 0]) + abs($y - [lindex $flop 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
set clusters [llength $flops]
set report [open $out_dir/reports/3_1_spare.rpt w]
puts $report "spare cells: [llength $spares] in [llength [lsort -unique [lmap inst $spares {regsub {_[a-z_]+[0-9]+$} [$inst getName] {}}]]] clusters, [llength $tie_nets] tie nets"
puts $report "logic cells at insertion: $logic_cells, share of logic spares [format %.2f [expr {100.0 * [llength [lsearch -all -inline -not [lmap inst $spares {[$inst getMaster] getName}] TIE*]] / $logic_cells}]]%"
puts $report "flops on spare clusters: $clusters"
puts $report "farthest logic cell from a cluster's flop: [microns $worst] um ($worst_cell), radius $spare_radius um"
close $report
puts [exec cat $out_dir/reports/3_1_spare.rpt]
if {$worst > $spare_radius * $dbu} {
  error "$worst_cell lies [microns $worst] um from the nearest spare flop, beyond $spare_radius um"
}

connect_supplies
save_stage 3_1_spare

set block [ord::get_db_block]

proc driver_of {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] == "INPUT"} {
      return [list port [$term getName]]
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list pin $term]
    }
  }
  return {}
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] != "NULL" && [$inst findITerm SE] != "NULL"}]
}

# source of a net
proc trace_back {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {[lindex $driver 0] != "pin"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    set clock_in [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]] && $clock_in != "NULL"} {
      set net [$clock_in getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list logic $inst]
    }
  }
  return {}
}

set clock_roots {}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![dict exists $::clock_roots $key]} {
    set root [trace_back $net]
    if {[lindex $root 0] != "port"} {
      error "no clock port found for [$inst getName]"
    }
    dict set ::clock_roots $key [lindex $root 1]
  }
  return [dict get $::clock_roots $key]
}

# flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend flops [clock_of $inst] $inst
  }
}

# synchronizer first stages, each followed by its second stage
set first_stages {}
set sources {}
dict for {clock members} $flops {
  foreach inst $members {
    set source [trace_back [[$inst findITerm D] getNet]]
    dict set sources [$inst getName] $source
    lassign $source kind origin
    if {[string match $synchronizer_first_stage [$inst getName]]
        || ($kind == "port" && [lsearch $asynchronous_inputs $origin] >= 0)} {
      lappend first_stages [$inst getName]
    }
  }
}
set follower {}
set second_stages {}
dict for {clock members} $flops {
  foreach inst $members {
    lassign [dict get $sources [$inst getName]] kind origin
    if {$kind == "flop" && [lsearch -exact $first_stages [$origin getName]] >= 0 && [clock_of $origin] == $clock} {
      dict set follower [$origin getName] $inst
      lappend second_stages [$inst getName]
    }
  }
}
foreach name $first_stages {
  if {![dict exists $follower $name]} {
    error "synchronizer first stage $name has no second stage"
  }
}
puts "scan stitch: [llength $first_stages] synchronizer first stages"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain order: strips west to east, up one half and down the other
proc order_chains {members count} {
  set placed {}
  foreach inst $members {
    lappend placed [list $inst {*}[center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set chains {}
  set total [llength $placed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $placed $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap item [concat $up $down] {lindex $item 0}]
  }
  return $chains
}

set clock_chains {}
foreach clock $scan_chain_clocks {
  dict incr clock_chains $clock
}
set orders {}
dict for {clock count} $clock_chains {
  if {![dict exists $flops $clock]} {
    error "no flops on $clock for its scan chains"
  }
  set members [lmap inst [dict get $flops $clock] {
    expr {[lsearch -exact $second_stages [$inst getName]] >= 0 ? [continue] : $inst}
  }]
  set chains {}
  foreach chain [order_chains $members $count] {
    set ordered {}
    foreach inst $chain {
      lappend ordered $inst
      if {[dict exists $follower [$inst getName]]} {
        lappend ordered [dict get $follower [$inst getName]]
      }
    }
    lappend chains $ordered
  }
  dict set orders $clock $chains
}

proc port_net {name} {
  set term [$::block findBTerm $name]
  set net [$term getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

# stitching
set used {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set clock [lindex $scan_chain_clocks $index]
  set chains [dict get $orders $clock]
  set chain [lindex $chains [dict size [dict filter $used value $clock]]]
  dict set used $index $clock
  set net [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set out_term [$block findBTerm "scan_out\[$index\]"]
  set old [$out_term getNet]
  if {$old != "NULL"} {
    $out_term disconnect
    foreach term [$old getITerms] {
      set tie [$term getInst]
      if {[$term isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $out_term connect $net
  puts "scan chain $index on $clock: [llength $chain] flops"
}

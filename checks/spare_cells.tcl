# the specification's minimum; the stage inserts spare_share of the placed logic cells, which leaves room for the
# cells that repair and the clock tree add later
set minimum_share 0.01
set listed 8

proc fail {message} {
  puts "FAIL spare cells: $message"
  exit 1
}

set faults {}
proc fault {item message} {
  lappend ::faults [list $item $message]
}

proc item_faults {item} {
  return [lmap entry $::faults {expr {[lindex $entry 0] eq $item ? [lindex $entry 1] : [continue]}}]
}

# one line for the item, then its first faults
proc report {item text} {
  set found [item_faults $item]
  if {[llength $found] == 0} {
    puts "$item: $text"
    return
  }
  puts "$item: FAIL, [llength $found] [expr {[llength $found] == 1 ? "fault" : "faults"}]; $text"
  foreach message [lrange $found 0 [expr {$::listed - 1}]] {
    puts "  $message"
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc signal_terms {inst} {
  return [lmap term [$inst getITerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}}]
}

# drivers of a net: cell outputs and input ports
proc drivers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term getIoType] in {OUTPUT INOUT}} {
      lappend found [$term getInst]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] in {INPUT INOUT}} {
      lappend found "port [$term getName]"
    }
  }
  return $found
}

# back from a clock pin's net through buffers, inverters and the clock input of clock gates to a port
proc clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    set found [drivers $net]
    if {[llength $found] != 1} {
      return "[llength $found] drivers on [$net getName]"
    }
    set driver [lindex $found 0]
    if {[string match "port *" $driver]} {
      return $driver
    }
    set inputs [lmap term [signal_terms $driver] {expr {[$term getIoType] eq "INPUT" ? $term : [continue]}}]
    set gate [expr {[$driver findITerm GCLK] ne "NULL"}]
    set through [expr {$gate ? [$driver findITerm CLK] : ([llength $inputs] == 1 ? [lindex $inputs 0] : "NULL")}]
    if {$through eq "NULL" || [$through getNet] eq "NULL"} {
      return "[$driver getName] ([[$driver getMaster] getName]) on [$net getName]"
    }
    set net [$through getNet]
  }
  return "no port within $step cells of [$net getName]"
}

# name, master, status and place of every spare in a DEF's components
proc def_spares {path prefix} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;} $text -> units]} {
    error "no units in $path"
  }
  set first [string first "\nCOMPONENTS " $text]
  set last [string first "\nEND COMPONENTS" $text]
  if {$first < 0 || $last < $first} {
    error "no components in $path"
  }
  set spares {}
  foreach statement [split [string range $text $first $last] ";"] {
    set statement [string trim $statement]
    if {![string match "- $prefix*" $statement]} {
      continue
    }
    if {![regexp {^-\s+(\S+)\s+(\S+)\s.*\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} \
        $statement -> name master status x y orient]} {
      error "cannot read '$statement' in $path"
    }
    dict set spares $name [list $master $status [format %.3f [expr {double($x) / $units}]] \
      [format %.3f [expr {double($y) / $units}]] $orient]
  }
  return $spares
}

# settings, kit and the final layout
if {[catch {
  foreach name {CHECK_DEF CHECK_START_DEF CHECK_OUT CHECK_ACCESS_MARGIN TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  source [file join [file dirname [info script]] .. flow settings.tcl]
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  file mkdir $::env(CHECK_OUT)
} message]} {
  fail "cannot run: $message"
}
set started [clock seconds]
puts "spare cells of [file tail $::env(CHECK_DEF)] in the $layout layout, against the plan of flow/settings.tcl"

# plan of one cluster: kind, master, count and the inputs that the tie cells hold
set plan {}
set known_kinds {}
if {[catch {
  foreach {kind master count} $spare_cluster {
    dict set plan $kind [list $master $count]
  }
  dict set plan ring_flop [list $spare_ring_flop 1]
  dict set plan tielo [list $spare_tie 0]
  set known_kinds [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $plan]]
  set tied_inputs {}
  dict for {kind entry} $plan {
    set master [[ord::get_db] findMaster [lindex $entry 0]]
    if {$master eq "NULL"} {
      error "no master [lindex $entry 0] of kind $kind in the LEFs"
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "CLK"} {
        incr inputs
      }
    }
    dict set tied_inputs $kind $inputs
  }
} message]} {
  fail "cannot read the plan: $message"
}

# the spares by cluster and kind; every other cell is a macro, a physical-only cell or a logic cell
set spares {}
set macros {}
set logic_cells {}
set physical 0
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match $spare_prefix* $name]} {
    set kind ""
    if {[regexp "^${spare_prefix}c(\[0-9\]{2,})_(\[a-z0-9_\]+)\$" $name -> cluster rest]} {
      foreach candidate $known_kinds {
        if {[regexp "^${candidate}(\[0-9\]+)\$" $rest -> index]} {
          set kind $candidate
          break
        }
      }
    }
    if {$kind eq ""} {
      fault mix "$name is not named by the plan"
      continue
    }
    set cluster [scan $cluster %d]
    dict lappend clusters $cluster [list $inst $kind [scan $index %d]]
    lappend spares [list $inst $kind $cluster]
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } elseif {$type in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* [$master getName]] ||
            [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    incr physical
  } elseif {[string match CORE* $type]} {
    lappend logic_cells $inst
  } else {
    fault mix "$name is of class $type, neither a standard cell nor a macro"
  }
}
if {[llength $spares] == 0} {
  fail "no instance of [file tail $::env(CHECK_DEF)] is named $spare_prefix*"
}
proc cluster_name {cluster} {
  return [format c%02d $cluster]
}

# 1. count and mix
set numbers [lsort -integer [dict keys $clusters]]
set last [lindex $numbers end]
for {set cluster 0} {$cluster <= $last} {incr cluster} {
  if {![dict exists $clusters $cluster]} {
    fault mix "missing cluster [cluster_name $cluster]"
  }
}
set ring_clusters {}
set by_kind {}
dict for {cluster members} $clusters {
  set found {}
  foreach member $members {
    lassign $member inst kind index
    dict lappend found $kind $index
    dict incr by_kind $kind
    set expected [lindex [dict get $plan $kind] 0]
    if {[[$inst getMaster] getName] ne $expected} {
      fault mix "[$inst getName] is a [[$inst getMaster] getName], not a $expected"
    }
  }
  set contents [dict remove $plan ring_flop tielo]
  if {[dict exists $found ring_flop]} {
    lappend ring_clusters [cluster_name $cluster]
    dict set contents ring_flop [dict get $plan ring_flop]
  }
  set inputs 0
  dict for {kind entry} $contents {
    incr inputs [expr {[lindex $entry 1] * [dict get $tied_inputs $kind]}]
  }
  dict set contents tielo [list $spare_tie [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]]
  dict for {kind entry} $contents {
    set indices [expr {[dict exists $found $kind] ? [lsort -integer [dict get $found $kind]] : {}}]
    set count [lindex $entry 1]
    set wanted {}
    for {set index 0} {$index < $count} {incr index} {
      lappend wanted $index
    }
    if {$indices ne $wanted} {
      fault mix "cluster [cluster_name $cluster] has [llength $indices] of kind $kind (indices $indices), the plan $count"
    }
  }
  foreach kind [dict keys $found] {
    if {![dict exists $contents $kind]} {
      fault mix "cluster [cluster_name $cluster] holds a $kind, which the plan does not"
    }
  }
}
if {[llength $ring_clusters] != $spare_ring_clusters} {
  fault mix "[llength $ring_clusters] clusters hold a ring flop ([join $ring_clusters]), the plan $spare_ring_clusters"
}
report mix "[dict size $clusters] clusters, [llength $ring_clusters] with a ring flop ([join $ring_clusters])"
puts "kinds: [join [lmap kind [dict keys $plan] {expr {[dict exists $by_kind $kind] ? "$kind [dict get $by_kind $kind]" : "$kind 0"}}] {, }]"

set logic_spares 0
foreach spare $spares {
  if {[[[lindex $spare 0] getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
    incr logic_spares
  }
}
set share [expr {[llength $logic_cells] > 0 ? double($logic_spares) / [llength $logic_cells] : 0.0}]
if {$share < $minimum_share} {
  fault share "[format %.2f [expr {100 * $share}]]% is below [format %.2f [expr {100 * $minimum_share}]]%"
}
report share "$logic_spares spares other than tie cells for [llength $logic_cells] logic cells,\
  [format %.2f [expr {100 * $share}]]% (at least [format %.2f [expr {100 * $minimum_share}]]%),\
  $physical physical-only cells and [llength $macros] macros left out"

# 2. distance to the nearest cluster flop, and no spare in a keep-out or a macro halo
set flops {}
foreach spare $spares {
  lassign $spare inst kind
  if {$kind in {flop ring_flop}} {
    lappend flops [centre [$inst getBBox]]
  }
}
proc nearest {x y flops} {
  set best inf
  foreach flop $flops {
    set distance [expr {abs($x - [lindex $flop 0]) + abs($y - [lindex $flop 1])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
set worst 0
set worst_cell none
set radius [expr {round($spare_radius * $dbu)}]
if {[llength $flops] == 0} {
  fault distance "no spare flop"
} else {
  foreach inst $logic_cells {
    lassign [centre [$inst getBBox]] x y
    set distance [nearest $x $y $flops]
    if {$distance > $worst} {
      set worst $distance
      set worst_cell [$inst getName]
    }
    if {$distance > $radius} {
      fault distance "[$inst getName] lies [microns $distance] um from the nearest spare flop"
    }
  }
}
report distance "farthest logic cell [microns $worst] um from a spare flop ($worst_cell), radius $spare_radius um"

set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach spare $spares {
  set inst [lindex $spare 0]
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] {*}[lrange $keepout 1 end]]} {
      fault keep-out "[$inst getName] lies in the [lindex $keepout 0]"
    }
  }
}
report keep-out "no spare in the [llength [$block getBlockages]] placement blockages or the [llength $macros] macro halos\
  of $macro_halo um"

# 3. every input held by a tie cell of its own cluster, every flop clocked from its tree
set tie_nets {}
set inputs 0
set clocks {}
foreach spare $spares {
  lassign $spare inst kind cluster
  if {$kind eq "tielo"} {
    continue
  }
  foreach term [signal_terms $inst] {
    set pin [[$term getMTerm] getName]
    if {[$term getIoType] ne "INPUT"} {
      continue
    }
    set net [$term getNet]
    if {$pin eq "CLK" && $kind in {flop ring_flop}} {
      set root [expr {$kind eq "flop" ? "clk_core" : "clk_ring"}]
      if {$net eq "NULL"} {
        fault clocks "[$inst getName]/CLK open"
        continue
      }
      set found [clock_root $net]
      if {$found ne "port $root"} {
        fault clocks "[$inst getName]/CLK on [$net getName] comes from $found, not from $root"
      }
      dict lappend clocks $root [$net getName]
      continue
    }
    incr inputs
    if {$net eq "NULL"} {
      fault inputs "[$inst getName]/$pin open"
      continue
    }
    set found [drivers $net]
    set tie [lindex $found 0]
    set tie_prefix [format "%sc%02d_tielo" $spare_prefix $cluster]
    if {[llength $found] != 1 || [string match "port *" $tie] || ![string match $tie_prefix* [$tie getName]]} {
      fault inputs "[$inst getName]/$pin on [$net getName] is driven by\
        [join [lmap driver $found {expr {[string match "port *" $driver] ? $driver : [$driver getName]}}] {, }],\
        not by a tie cell of its cluster"
      continue
    }
    dict set tie_nets [$net getName] $net
  }
}
foreach net [dict values $tie_nets] {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $spare_tie_fanout} {
    fault inputs "[$net getName] holds $loads inputs, more than $spare_tie_fanout"
  }
  if {[llength [$net getBTerms]] > 0} {
    fault inputs "[$net getName] reaches a port"
  }
  set tie_cluster [regsub {_tielo[0-9]+$} [[lindex [drivers $net] 0] getName] {}]
  foreach term [$net getITerms] {
    if {![string match ${tie_cluster}_* [[$term getInst] getName]] || [[$term getMTerm] getName] eq "CLK"} {
      fault inputs "[$net getName] reaches [[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
}
report inputs "$inputs spare inputs on [dict size $tie_nets] tie nets of their own clusters, at most $spare_tie_fanout on a net"
set counts [lmap root {clk_core clk_ring} {expr {[dict exists $clocks $root] ? [llength [dict get $clocks $root]] : 0}}]
report clocks "[lindex $counts 0] flops traced back to clk_core and [lindex $counts 1] to clk_ring,\
  on [llength [lsort -unique [concat {*}[dict values $clocks]]]] clock nets"

# 4. no spare output connected
set outputs 0
foreach spare $spares {
  lassign $spare inst kind
  if {$kind eq "tielo"} {
    continue
  }
  foreach term [signal_terms $inst] {
    if {[$term getIoType] eq "INPUT"} {
      continue
    }
    incr outputs
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fault outputs "[$inst getName]/[[$term getMTerm] getName] drives [$net getName]"
    }
  }
}
report outputs "$outputs spare outputs, tie cells aside, with nothing on them"

# 5. the same spares, masters and places as where they were inserted
if {[catch {
  set start [def_spares $::env(CHECK_START_DEF) $spare_prefix]
  set final [def_spares $::env(CHECK_DEF) $spare_prefix]
} message]} {
  fault places "cannot run: $message"
} else {
  foreach name [lsort [dict keys $start]] {
    if {![dict exists $final $name]} {
      fault places "$name of the start layout is missing"
    } elseif {[lreplace [dict get $start $name] 1 1] ne [lreplace [dict get $final $name] 1 1]} {
      fault places "$name was [dict get $start $name], is [dict get $final $name]"
    }
  }
  foreach name [lsort [dict keys $final]] {
    if {![dict exists $start $name]} {
      fault places "$name is not in the start layout"
    } elseif {[lindex [dict get $final $name] 1] ne "FIXED"} {
      fault places "$name is [lindex [dict get $final $name] 1], not FIXED"
    }
  }
  report places "[dict size $final] spares against [dict size $start] in [file tail $::env(CHECK_START_DEF)],\
    master, place and orientation"
}

# 6. an access point on every spare signal pin. Pin access over the whole layout takes about 12 minutes on 4
# threads, and cells farther than the margin from every spare do not change the spares' access points, so they are
# taken out of the loaded copy first. The router gives an instance its own access points only on pins that are on
# a net, so every open spare pin gets a net of its own here.
set access_started [clock seconds]
set kept 0
set pins 0
if {[catch {
  set margin $::env(CHECK_ACCESS_MARGIN)
  set bin [expr {10 * $dbu}]
  set kept [llength $spares]
  if {$margin ne "whole"} {
    set margin [expr {round($margin * $dbu)}]
    set bins {}
    foreach spare $spares {
      set box [[lindex $spare 0] getBBox]
      set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      for {set column [expr {[lindex $area 0] / $bin}]} {$column <= [lindex $area 2] / $bin} {incr column} {
        for {set row [expr {[lindex $area 1] / $bin}]} {$row <= [lindex $area 3] / $bin} {incr row} {
          dict lappend bins $column,$row $area
        }
      }
    }
    proc near_spare {box bins bin} {
      foreach column [lsort -unique [list [expr {[$box xMin] / $bin}] [expr {[$box xMax] / $bin}]]] {
        foreach row [lsort -unique [list [expr {[$box yMin] / $bin}] [expr {[$box yMax] / $bin}]]] {
          if {![dict exists $bins $column,$row]} {
            continue
          }
          foreach area [dict get $bins $column,$row] {
            if {[overlaps $box {*}$area]} {
              return 1
            }
          }
        }
      }
      return 0
    }
    foreach inst [$block getInsts] {
      if {[string match $spare_prefix* [$inst getName]]} {
        continue
      }
      if {[near_spare [$inst getBBox] $bins $bin]} {
        incr kept
      } else {
        odb::dbInst_destroy $inst
      }
    }
  } else {
    set kept [llength [$block getInsts]]
  }

  set opened 0
  foreach spare $spares {
    foreach term [signal_terms [lindex $spare 0]] {
      if {[$term getNet] eq "NULL"} {
        $term connect [odb::dbNet_create $block open_pin_[incr opened]]
      }
    }
  }

  set_routing_layers -signal [join $signal_layers -]
  set access_log $::env(CHECK_OUT)/pin_access.log
  utl::redirectFileBegin $access_log
  set failed [catch {pin_access -verbose 1} message]
  utl::redirectFileEnd
  if {$failed} {
    error "pin_access: $message (see $access_log)"
  }
  set pins 0
  foreach spare $spares {
    set inst [lindex $spare 0]
    foreach term [signal_terms $inst] {
      incr pins
      if {[llength [$term getPrefAccessPoints]] == 0} {
        fault access "[$inst getName]/[[$term getMTerm] getName] has no access point"
      }
    }
  }
} message]} {
  fault access "cannot run: $message"
}
set region [expr {$::env(CHECK_ACCESS_MARGIN) eq "whole" ? "the whole layout" :
  "the spares and the cells within $::env(CHECK_ACCESS_MARGIN) um of them"}]
report access "$pins spare signal pins checked for an access point on [join $signal_layers { to }];\
  pin access on $region ($kept instances) took [expr {[clock seconds] - $access_started}] s"

# verdict
set elapsed [expr {[clock seconds] - $started}]
if {[llength $faults] > 0} {
  set summary {}
  set items {}
  foreach entry $faults {
    if {[lindex $entry 0] ni $items} {
      lappend items [lindex $entry 0]
    }
  }
  foreach item $items {
    set found [item_faults $item]
    lappend summary "[lindex $found 0][expr {[llength $found] > 1 ? " and [expr {[llength $found] - 1}] more" : ""}]"
  }
  puts "FAIL spare cells: [join $summary {; }] (checked in $elapsed s)"
  exit 1
}
puts "PASS spare cells: [llength $spares] spares in [dict size $clusters] clusters of [file tail $::env(CHECK_DEF)],\
  checked in $elapsed s"

source [file join [file dirname [info script]] settings.tcl]
set handoff_dir $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view "$mode $corner"
if {$mode ne "supply"} {
  set grade $::env(HANDOFF_GRADE)
  set view "$grade $mode $corner"
  set prefix ${top}_${grade}_$mode
}
set failures {}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

# runs a reading command and keeps its warnings as failures
proc quietly {command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    lappend ::failures "[lindex $command 0]: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error} $line] && ($allowed eq "" || ![regexp $allowed $line])} {
      lappend ::failures "[lindex $command 0]: [string trim $line]"
    }
  }
  return $text
}

# a port is timed where a checked path starts or ends at it; the slack property of a port is no guide, since it is
# finite on unread inputs and on inputs held by case analysis
proc timed {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  return [expr {[llength [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]] > 0}]
}

proc finish {} {
  if {[llength $::failures] > 0} {
    puts "FAIL handoff timing $::view: [join [lrange $::failures 0 4] {; }]"
    exit 1
  }
  puts "PASS handoff timing $::view"
  exit 0
}

# kit and sensor views; the kit's libraries warn of their own arcs, which no hand-off view changes
read_lef $tech_lef
foreach lef [concat $cell_lefs [lsearch -all -inline -not $macro_lefs */hornet_sensor.lef] $handoff_dir/hornet_sensor.lef] {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  quietly [list read_liberty $lib] {STA-1212|STA-1122.*_FF_.*X(N?)OR2}
}

# the netlist with supply pins only links
if {$mode eq "supply"} {
  quietly [list read_verilog $handoff_dir/${top}_pg.v]
  # the RAMs' Liberty has no supply pins, so their supply connections are the only ones the timer can't place
  set text [quietly [list link_design $top] {STA-0201\] .* instance \S+ +port (VDD|VSS) not found}]
  if {[llength $failures] > 0} {
    finish
  }
  set unplaced [regexp -all {STA-0201} $text]
  set rams [llength [get_cells -quiet -filter "ref_name =~ fakeram7_*" *]]
  expect {$unplaced == 2 * $rams} "$unplaced supply connections without a Liberty pin, for $rams RAMs"
  set supplies [lmap port [get_ports -quiet {VDD VSS VDD_SNS}] {get_full_name $port}]
  expect {[llength $supplies] == 3} "supply ports [join $supplies { }]"
  puts "readback timing $view: ${top}_pg.v linked, [llength [get_cells *]] instances, [llength [get_ports *]] ports with\
[join $supplies {, }]; $unplaced RAM supply connections have no Liberty pin"
  finish
}

quietly [list read_verilog $handoff_dir/$top.v]
quietly [list link_design $top]
if {[llength $failures] > 0} {
  finish
}
set instances [llength [get_cells *]]

# parasitics on every net with a load; drivers of nothing (unread inputs and RAM bits, spare adder outputs) have
# no wire
quietly [list read_spef $handoff_dir/${top}_$corner.spef]
set annotation [quietly {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated names partial]} {
  lappend failures "annotation report not understood"
  finish
}
set loaded {}
foreach name [split [string trim $names] "\n"] {
  set name [string trim $name]
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    lappend failures "unannotated driver $name not found"
    continue
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
expect {[llength $loaded] == 0 && $partial == 0} \
  "[llength $loaded] loaded drivers without parasitics, such as [lrange $loaded 0 2], and $partial with some loads missing"

# constraints; the timer notes that the two clocks share no period, which is so
quietly [list read_sdc $handoff_dir/$prefix.sdc] {STA-1010}

# the grade's period on clk_core in func mode and on every crossing and reset bound in both modes, so that no
# grade takes the other's file
set grade_period [expr {1000.0 / [string map {p .} $grade]}]
set core_period [format %.2f [get_property [get_clocks clk_core] period]]
set expected [expr {$mode eq "shift" ? 5000.0 : $grade_period}]
expect {abs($core_period - $expected) < 0.01} "clk_core period $core_period ps in $prefix.sdc, not [format %.2f $expected]"
set file [open $handoff_dir/$prefix.sdc]
set lines [split [string map [list "\\\n" " "] [read $file]] "\n"]
close $file
set bounds {}
foreach line [lsearch -all -inline -regexp $lines {^set_max_delay\s}] {
  if {![regexp {\s([\d.]+)\s*$} $line -> bound]} {
    lappend failures "max delay not understood: $line"
    continue
  }
  lappend bounds [format %.2f $bound]
  expect {abs($bound - $grade_period) < 0.01} "max delay $bound ps in $prefix.sdc, not [format %.2f $grade_period]"
}
expect {[llength $bounds] > 0} "$prefix.sdc bounds no crossing or reset"

set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set setup_total [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
set hold_total [sta::format_time [sta::total_negative_slack_cmd min] 1]
puts "readback timing $view: $top.v linked ($instances instances); ${top}_$corner.spef leaves [llength $loaded] loaded and\
[expr {$unannotated - [llength $loaded]}] unloaded drivers bare and $partial in part; $prefix.sdc read;\
clk_core $core_period, max delays [join [lsort -unique $bounds] {, }];\
setup WNS $setup TNS $setup_total, hold WNS $hold TNS $hold_total ps"

# ports and arcs of a corner's model: {port direction} and {"to role" froms}
proc model_views {library} {
  quietly [list read_liberty $::handoff_dir/$library.lib]
  set model [get_lib_cells -quiet $library/$::top]
  if {$model eq ""} {
    lappend ::failures "$library.lib holds no cell $::top"
    finish
  }
  set ports [dict create]
  foreach port [get_lib_pins -of_objects $model] {
    if {![$port is_bus]} {
      dict set ports [get_name $port] [get_property $port direction]
    }
  }
  set arcs [dict create]
  foreach arc_set [$model timing_arc_sets] {
    set from [$arc_set from]
    dict lappend arcs "[[$arc_set to] name] [$arc_set role]" [expr {$from eq "NULL" ? "" : [$from name]}]
  }
  return [list $ports $arcs]
}

# the model: the netlist's ports, a check at each timed input and an arc to each timed output; the search for timed
# ports is slow, so the typical and fast models are held to the slow one's arcs instead
if {$mode in {func shift}} {
  lassign [model_views ${prefix}_$corner] model_ports arcs
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![dict exists $model_ports $name]} {
      lappend failures "$name is not in the model"
    } elseif {[dict get $model_ports $name] ne $direction} {
      lappend failures "$name is [dict get $model_ports $name] in the model, $direction in the netlist"
    }
  }
  expect {[dict size $model_ports] == [llength [get_ports *]]} "the model has [dict size $model_ports] ports, the netlist [llength [get_ports *]]"

  set missing {}
  if {$corner eq "ss"} {
    set held "timed ports"
    set checked 0
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set roles {}
      if {[timed $port max]} {
        lappend roles [expr {[get_property $port direction] eq "input" ? "setup" : "Reg Clk to Q"}]
      }
      if {[get_property $port direction] eq "input" && [timed $port min]} {
        lappend roles hold
      }
      foreach role $roles {
        incr checked
        if {![dict exists $arcs "$name $role"]} {
          lappend missing "$name $role"
        }
      }
    }
  } else {
    set held "arcs of ${prefix}_ss.lib"
    lassign [model_views ${prefix}_ss] slow_ports slow_arcs
    set checked [dict size $slow_arcs]
    dict for {key froms} $slow_arcs {
      if {![dict exists $arcs $key] || [lsort [dict get $arcs $key]] ne [lsort $froms]} {
        lappend missing $key
      }
    }
    dict for {key froms} $arcs {
      if {![dict exists $slow_arcs $key]} {
        lappend missing "$key (extra)"
      }
    }
  }
  foreach entry $missing {
    puts "model differs: $entry"
  }
  expect {[llength $missing] == 0} "[llength $missing] of $checked $held without their arc in the model, such as [lrange $missing 0 2]"
  set counts [dict create]
  dict for {key froms} $arcs {
    dict incr counts [lrange $key 1 end] [llength $froms]
  }
  set summary [lmap {role count} $counts {string cat "$count " [string map {{Reg Clk to Q} clock-to-output} $role]}]
  puts "readback timing $view: ${prefix}_$corner.lib cell $top, [dict size $model_ports] ports, arcs [join $summary {, }];\
held to $checked $held, [llength $missing] missing"
}

finish

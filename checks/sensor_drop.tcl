set limit_pct 1.0
set sensor u_sensor
set net_name VDD_SNS
set bump_layer M9
set sensor_power_w 0.2e-3

# the slow corner's supply: at a fixed power the relative drop is largest at the lowest voltage
set supply_v 0.63

proc fail {message} {
  puts "FAIL sensor supply drop: $message"
  exit 1
}

if {[catch {
  foreach name {CHECK_DEF CHECK_OUT TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  set sensor_lib [lsearch -inline -glob $::env(SLOW_LIBS) *hornet_sensor*]
  if {$sensor_lib == ""} {
    error "no sensor Liberty in SLOW_LIBS"
  }
  read_liberty $sensor_lib
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [$block findInst $sensor]
  set net [$block findNet $net_name]
  if {$inst == "NULL" || $net == "NULL"} {
    error "no $sensor or no net $net_name in $::env(CHECK_DEF)"
  }
  set term [$inst findITerm $net_name]
  if {$term == "NULL" || [$term getNet] != $net} {
    error "$sensor/$net_name is not on $net_name"
  }

  # the bump: the net's top strap over the sensor, fed at its centre
  set box [$inst getBBox]
  set bump {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] != $bump_layer} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set bump [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($width) / $dbu}]]
      }
    }
  }
  if {$bump == ""} {
    error "no $net_name strap on $bump_layer over $sensor"
  }
  lassign $bump bump_x bump_y bump_size

  file mkdir $::env(CHECK_OUT)
  set sources $::env(CHECK_OUT)/$net_name.sources
  set channel [open $sources w]
  puts $channel [format "%.3f,%.3f,%.3f,%.3f" $bump_x $bump_y $bump_size $supply_v]
  close $channel

  # the platform gives M8 and M9 no resistance; these are its extraction rules' figures
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.44656e-03
  set_layer_rc -layer M9 -resistance 8.89465e-03

  # the sensor's Liberty states the same 0.2 mW on VDD_SNS
  set_pdnsim_net_voltage -net $net_name -voltage $supply_v
  set_pdnsim_inst_power -inst $sensor -power $sensor_power_w
  set voltages $::env(CHECK_OUT)/$net_name.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  set pin_v ""
  set channel [open $voltages]
  foreach line [split [read $channel] "\n"] {
    set fields [split $line ","]
    if {[lindex $fields 0] == $sensor && [lindex $fields 1] == $net_name} {
      set pin_v [lindex $fields end]
    }
  }
  close $channel
  if {$pin_v == "" || ![string is double -strict $pin_v]} {
    error "no voltage for $sensor/$net_name in $voltages"
  }
} message]} {
  fail "cannot run: $message"
}

set drop_mv [expr {1000.0 * ($supply_v - $pin_v)}]
set drop_pct [expr {100.0 * ($supply_v - $pin_v) / $supply_v}]
set summary [format "%.3f mV, %.3f%% of %.2f V at %s/%s with %.1f mW, fed at (%.3f, %.3f) on %s in %s" \
  $drop_mv $drop_pct $supply_v $sensor $net_name [expr {$sensor_power_w * 1e3}] $bump_x $bump_y $bump_layer \
  [file tail $::env(CHECK_DEF)]]
if {$drop_pct > $limit_pct} {
  puts "FAIL sensor supply drop: $summary, over $limit_pct%"
  exit 1
}
puts "PASS sensor supply drop: $summary, at most $limit_pct%"

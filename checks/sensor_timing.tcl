set setup_ps 300.0
set hold_ps 100.0
set clock_to_output_ps 1500.0
set sensor u_sensor
set inputs {start sel[0] sel[1]}
set outputs {code[0] code[1] code[2] code[3] code[4] code[5] code[6] code[7] code[8] code[9] done}

proc fail {message} {
  puts "FAIL sensor pin timing: $message"
  exit 1
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# the worst path of a report, from the timer's json report; warnings may come ahead of it
proc worst_path {args} {
  sta::redirect_string_begin
  report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 -format json
  set text [sta::redirect_string_end]
  set start [string first "\{" $text]
  if {$start < 0} {
    error "no json report in: $text"
  }
  set report [json::json2dict [string range $text $start end]]
  return [lindex [dict get $report checks] 0]
}

proc arrival_at {path part pin_name} {
  foreach point [dict get $path $part] {
    if {[dict get $point pin] == $pin_name} {
      return [dict get $point arrival]
    }
  }
  error "$pin_name is not on the path to [dict get $path endpoint]"
}

proc judge {pin_name check slack} {
  if {$slack < 0} {
    lappend ::failures "$pin_name $check slack [format %.1f $slack] ps"
  }
  set ::worst($check) [expr {min($::worst($check), $slack)}]
}

# setup and hold at an input, with the library's own figures
proc check_input {pin_name} {
  foreach {delay check limit} [list max setup $::setup_ps min hold $::hold_ps] {
    if {$check ni $::judged} {
      continue
    }
    set path [worst_path -to [get_pins $pin_name] -path_delay $delay]
    if {$path == ""} {
      lappend ::failures "no $check path to $pin_name"
      puts [format "%-18s %-5s no path" $pin_name $check]
      continue
    }
    set slack [ps [dict get $path slack]]
    set margin [ps [dict get $path margin]]
    puts [format "%-18s %-5s slack %8.1f ps, library %-5s %6.1f ps, from %s" $pin_name $check $slack $check $margin \
      [dict get $path startpoint]]
    if {$margin < $limit - 0.05} {
      lappend ::failures "$pin_name $check of [format %.1f $margin] ps in the library, below $limit ps"
    }
    judge $pin_name $check $slack
  }
}

# the path from the sensor's clock through an output to its register
proc check_output {pin_name} {
  foreach {delay check} {max setup min hold} {
    if {$check ni $::judged} {
      continue
    }
    set path [worst_path -through [get_pins $pin_name] -path_delay $delay]
    if {$path == ""} {
      lappend ::failures "no $check path from $pin_name"
      puts [format "%-18s %-5s no path" $pin_name $check]
      continue
    }
    set slack [ps [dict get $path slack]]
    # an ideal clock's launch is its latency setting, not the wire delay that the report shows at the clock pin
    if {$::clocks == "propagated"} {
      set launch [arrival_at $path source_clock_path $::sensor/clk]
    } else {
      set launch [[lindex [find_timing_paths -through [get_pins $pin_name] -path_delay $delay] 0] source_clk_latency]
    }
    set output_delay [ps [expr {[arrival_at $path source_path $pin_name] - $launch}]]
    puts [format "%-18s %-5s slack %8.1f ps, clock to output %6.1f ps, to %s" $pin_name $check $slack $output_delay \
      [dict get $path endpoint]]
    if {$check == "setup" && $output_delay < $::clock_to_output_ps - 0.05} {
      lappend ::failures "$pin_name clock to output [format %.1f $output_delay] ps, below $::clock_to_output_ps ps"
    }
    judge $pin_name $check $slack
  }
}

if {[catch {
  package require json
  foreach name {CHECK_OUT CHECK_DEF CHECK_MODE CHECK_CORNER CHECK_PARASITICS TECH_LEF CELL_LEFS MACRO_LEFS SDC_FILE PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)

  # a layout before hold repair is judged on setup alone
  set judged [expr {[info exists ::env(CHECK_JUDGE)] ? $::env(CHECK_JUDGE) : "setup hold"}]
  if {$judged ni {setup {setup hold}}} {
    error "CHECK_JUDGE is \"$judged\", neither \"setup\" nor \"setup hold\""
  }
  set parasitics $::env(CHECK_PARASITICS)
  if {$mode ni {func shift}} {
    error "no mode $mode"
  }
  set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]

  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env($libraries) {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
  if {[get_cells -quiet $sensor] == ""} {
    error "no instance $sensor in $::env(CHECK_DEF)"
  }

  # a layout before the clock tree keeps its clocks ideal
  set clocks [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : ($parasitics == "placement" ? "ideal" : "propagated")}]
  if {$clocks ni {ideal propagated}} {
    error "no clock setting $clocks"
  }
  set ::sdc_mode $mode
  if {[info exists ::env(GRADE)]} {
    set ::core_grade $::env(GRADE)
  }
  if {$clocks == "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl

  if {$parasitics == "placement"} {
    estimate_parasitics -placement
    set source "parasitics estimated from placement and $clocks clocks, an estimate"
  } elseif {$parasitics == "extract"} {
    # the timer takes the extraction through a written SPEF
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    file mkdir $::env(CHECK_OUT)
    set spef $::env(CHECK_OUT)/[file rootname [file tail $::env(CHECK_DEF)]].$mode.$corner.spef
    write_spef $spef
    read_spef $spef
    set source "parasitics extracted from the routed layout, $clocks clocks"
  } else {
    read_spef $parasitics
    set source "parasitics from [file tail $parasitics], $clocks clocks"
  }

  puts "sensor pin timing in $::env(CHECK_DEF), $mode mode, $corner corner, $::core_grade GHz grade, $source"
  if {"hold" ni $judged} {
    puts "hold not judged: this layout is before hold repair, and hold is judged on the layouts after it (clock tree and routed)"
  }
  set failures {}
  array set worst {setup 1e9 hold 1e9}
  foreach pin $inputs {
    check_input $sensor/$pin
  }
  foreach pin $outputs {
    check_output $sensor/$pin
  }
} message]} {
  fail "cannot run: $message"
}

if {[llength $failures] > 0} {
  puts "FAIL sensor pin timing ($mode, $corner): [llength $failures] problems, first: [lindex $failures 0]"
  exit 1
}
set hold_text [expr {"hold" in $judged ? [format "worst hold slack %.1f ps" $worst(hold)] : "hold not judged before hold repair"}]
puts [format "PASS sensor pin timing (%s, %s): %d pins, worst setup slack %.1f ps, %s" \
  $mode $corner [expr {[llength $inputs] + [llength $outputs]}] $worst(setup) $hold_text]

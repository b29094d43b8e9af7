source [file join [file dirname [info script]] common.tcl]

# both modes of the constraints at the slow and the fast corner; setup binds at the slow one, hold at the fast one
set modes {func shift}
set corners {slow fast}
set corner_libs [dict create slow $slow_libs]
if {![info exists ::env(FAST_LIBS)]} {
  error "FAST_LIBS is not set, so hold can't be timed at the fast corner"
}
dict set corner_libs fast $::env(FAST_LIBS)
set setup_scene func_slow
set hold_scene func_fast

# estimates for clock wires by the layer that carries the trunks
set clock_wire_layer M5

proc read_corner_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach corner $::corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty $lib
    }
  }
}

# the constraints of each mode, read again after the tree so that port budgets follow its mean arrival;
# a warning stops the stage, except the note that a mode has several scenes and the fast libraries' note on
# XOR and XNOR arcs that they lack, which the first timing after the tree brings up
proc read_modes {} {
  if {[llength [sta::scenes]] < [llength $::modes] * [llength $::corners]} {
    foreach mode $::modes {
      set_mode $mode
      foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
      }
    }
  }
  foreach mode $::modes {
    set ::sdc_mode $mode
    sta::redirect_string_begin
    set failed [catch {read_sdc -mode $mode $::sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
      error $message
    }
    foreach line [split $text "\n"] {
      if {[string match -nocase *warning* $line] && ![regexp {STA-1556|STA-1122.*_FF_.*X(N?)OR2} $line]} {
        error "warnings while reading $::sdc in mode $mode: $line"
      }
    }
  }
  set_mode [lindex $::modes 0]
  source $::rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use [lsearch -all -inline -not $::dont_use_cells SDF*]
}

proc load_scenes {name} {
  read_corner_libraries
  read_db $::out_dir/$name.odb
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  read_modes
}

# worst slack of each scene, in ps
proc scene_slack {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc scene_total {scene side} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path slack] * 1e12}]
  }
  return $total
}

proc report_scenes {name} {
  file mkdir $::out_dir/reports
  set report [open $::out_dir/reports/$name.scenes.rpt w]
  puts $report [format "%-12s %10s %12s %10s %12s" scene "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set line [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
      [scene_slack $scene max] [scene_total $scene max] [scene_slack $scene min] [scene_total $scene min]]
    puts $report $line
    puts "$name: $line"
  }
  close $report
  puts "$name: setup wns [format %.1f [scene_slack $::setup_scene max]] hold wns [format %.1f [scene_slack $::hold_scene min]]"
}

proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\(clk_\w+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

# the macros' clock pins against their clock's mean arrival at the registers, and the registers on port paths that
# lie farthest from it; returns those beyond the given share of their clock's period
proc report_clock_arrivals {name share} {
  set file [open $::out_dir/reports/$name.clocks.rpt w]
  set macro_pins [dict create \
    clk_core [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "name == clk"] \
    clk_ring [get_pins -of_objects [get_cells -filter "ref_name == hornet_sensor"] -filter "name == clk"]]
  # scan_en is held by case analysis in every mode, and reaches every flop
  set port_inputs [lmap port [all_inputs] {
    expr {[get_name $port] in {clk_core clk_ring scan_en} ? [continue] : $port}
  }]
  set port_registers {}
  foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    if {[get_full_name $cell] ne "" && ![get_property $cell is_macro]} {
      lappend port_registers [get_full_name $cell]
    }
  }
  set port_registers [lsort -unique $port_registers]
  set misses {}
  foreach corner $::corners {
    set scene [lindex $::modes 0]_$corner
    dict for {clock pins} $macro_pins {
      set mean [mean_clock_arrival $clock $scene]
      puts $file [format "%s: %s register mean %.1f ps" $scene $clock $mean]
      foreach pin $pins {
        set arrival [clock_arrival $pin $scene]
        puts $file [format "  %-40s %7.1f %+6.1f" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
      }
    }
    foreach clock {clk_core clk_ring} {
      set period [get_property [get_clocks $clock] period]
      set mean [mean_clock_arrival $clock $scene]
      set clocked [lsort [lmap cell [all_registers -clock $clock -cells] {get_full_name $cell}]]
      set worst 0.0
      set worst_name none
      foreach name $port_registers {
        if {[lsearch -exact -sorted $clocked $name] < 0} {
          continue
        }
        set offset [expr {[clock_arrival [get_pins $name/CLK] $scene] - $mean}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_name $name
        }
      }
      puts $file [format "%s: %s port registers, farthest %+.1f ps from the mean %.1f ps (%s)" \
        $scene $clock $worst $mean $worst_name]
      if {abs($worst) > $share * $period} {
        lappend misses "$worst_name in $scene"
      }
    }
  }
  close $file
  return $misses
}

proc count_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# the kit's extraction rules hold one corner, which serves every scene; extraction drops the router's
# patches, so it follows the saved database
set extraction_rules $platform_dir/rcx_patterns.rules

proc read_extraction {name} {
  define_process_corner -ext_model_index 0 $::extraction_rules
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::out_dir/$name.spef
  read_parasitics $name
}

# The port budgets follow the tree's mean arrival when the constraints are read, so they are read again on the
# extracted wires. Without it a stage judged hold at FF 0.5 ps apart from the next stage on the same database.
proc read_parasitics {name} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::out_dir/$name.spef
  }
  read_modes
}

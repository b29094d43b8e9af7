source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# steps of the router's own, kept out of these scripts; a missing file stops the stage
proc layout_hook {step} {
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::out_dir/$name.odb
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc save_stage {name} {
  file mkdir $::out_dir
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
}

# the constraints carry clocks, uncertainty and derates; any warning while they are read,
# such as a name that matches nothing, stops the stage
proc read_timing {} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  if {[string match -nocase *warning* $text]} {
    error "warnings while reading $::sdc"
  }
  source $::rc_script

  # scan flops are barred in synthesis only, so layout may size them
  set_dont_use [lsearch -all -inline -not $::dont_use_cells SDF*]
}

# supply connections
proc connect_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] == "NULL"} {
        lappend open "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins on no net, such as [lindex $open 0]"
  }
}

# constraint coverage
proc require_constrained {name} {
  file mkdir $::out_dir/reports
  set report $::out_dir/reports/$name.constraints.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text != ""} {
    error "constraints leave gaps (see $report): [lindex [split $text "\n"] 0]"
  }
}

# register group of a pin
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} name
  regsub {\.[^.]*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc report_stage {name} {
  file mkdir $::out_dir/reports
  set report $::out_dir/reports/$name.rpt
  report_design_area > $report
  report_worst_slack -max >> $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  # slack by register group
  set groups {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set key "[register_group [[$path startpoint] pin]] -> [register_group [$path pin]]"
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $slack 0 0]
    }
    lassign [dict get $groups $key] worst failing count
    dict set groups $key [list [expr {min($worst, $slack)}] [expr {$failing + ($slack < 0)}] [incr count]]
  }
  set rows {}
  dict for {key value} $groups {
    lappend rows [list $key {*}$value]
  }
  set file [open $report a]
  puts $file "\nworst setup slack by start and end group (ps, failing endpoints, endpoints)"
  foreach row [lsort -real -index 1 $rows] {
    lassign $row key worst failing count
    puts $file [format "%9.1f %6d %6d  %s" $worst $failing $count $key]
  }
  close $file
  puts "$name: setup wns [sta::format_time [sta::worst_slack_cmd max] 1] tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
}

source [file join [file dirname [info script]] settings.tcl]
set handoff_dir $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set grade $::env(HANDOFF_GRADE)
set side $::env(HANDOFF_SIDE)
set table $::env(HANDOFF_SLACKS)
set work $handoff_dir/work

# any warning but those of the kit's own arcs stops the run
proc quietly {command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "[lindex $command 0]: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error} $line] && ($allowed eq "" || ![regexp $allowed $line])} {
      error "[lindex $command 0]: [string trim $line]"
    }
  }
}

# port declarations of the block's netlist
set file [open $handoff_dir/$top.v]
set netlist [read $file]
close $file
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $netlist]
if {[llength $declarations] == 0} {
  error "$handoff_dir/$top.v declares no ports"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs [lsearch -all -inline -not $macro_lefs */hornet_sensor.lef] $handoff_dir/hornet_sensor.lef] {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  quietly [list read_liberty $lib] {STA-1212|STA-1122.*_FF_.*X(N?)OR2}
}

# the block as routed, or its model in a shell with the same ports
if {$side eq "block"} {
  quietly [list read_verilog $handoff_dir/$top.v]
  quietly [list link_design $top]
  quietly [list read_spef $handoff_dir/${top}_$corner.spef]
} elseif {$side eq "model"} {
  read_lef $handoff_dir/$top.lef
  quietly [list read_liberty $::env(HANDOFF_MODEL)]
  set shell [file rootname $table]_shell.v
  set file [open $shell w]
  set names [lmap {line direction range name} $declarations {set name}]
  puts $file "module ${top}_shell ([join $names {, }]);"
  foreach {line direction range name} $declarations {
    puts $file "  $direction $range$name;"
  }
  puts $file "  $top u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
  puts $file "endmodule"
  close $file
  quietly [list read_verilog $shell]
  quietly [list link_design ${top}_shell]
} else {
  error "HANDOFF_SIDE is $side, neither block nor model"
}

# the hand-off constraints with the port budgets counted from the clock ports, since the model's registers have
# no clock pins to refer to; in shift mode scan_en is free, as in the shift model
set file [open $handoff_dir/${top}_${grade}_$mode.sdc]
set text [read $file]
close $file
regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\] } $text {} text
regsub -line {^current_design \S+$} $text {} text
if {[regexp {reference_pin} $text]} {
  error "a reference pin is left in the constraints"
}
if {$mode eq "shift"} {
  if {[regsub -line {^set_case_analysis 1 \[get_ports \{scan_en\}\]$} $text {} text] != 1} {
    error "the shift constraints hold scan_en other than at 1"
  }
}
set port_sdc [file rootname $table].sdc
set file [open $port_sdc w]
puts -nonewline $file $text
close $file
quietly [list read_sdc $port_sdc] {STA-1010}

# the worst slack of the paths that start or end at a port, for each side of the check
proc port_slack {port delay} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "untimed" : [format %.2f $worst]}]
}

set file [open $table w]
puts $file "port,direction,setup,hold"
set count 0
foreach port [get_ports *] {
  if {[get_full_name $port] in {clk_core clk_ring}} {
    continue
  }
  puts $file "[get_full_name $port],[get_property $port direction],[port_slack $port max],[port_slack $port min]"
  incr count
}
close $file
puts "port slack $grade $mode $corner $side: $count ports in $table"

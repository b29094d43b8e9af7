source [file join [file dirname [info script]] settings.tcl]
set final $::env(HANDOFF_FINAL)
set handoff_dir $::env(HANDOFF_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $final/6_final.odb

# taps, fillers and decaps have no signal pin and no timing view, so both netlists leave them out as the flow does
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} {
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "netlist: left out [llength $physical] cells without signal pins: [lsort $physical]"

write_verilog -remove_cells $physical $handoff_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $handoff_dir/${top}_pg.v

source [file join [file dirname [info script]] scenes.tcl]

set clock_tree_built 1
load_scenes 5_3_eco

# every row filled, beside each cell by a filler of its threshold; the platform's decap cells fill the wide gaps, which
# keeps the count of fill instances near a tenth of what fillers alone take, and their M1 stays clear of the rows' edges
set filler_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER(xp5)?|DECAPx(1|2|4|6|10))_ASAP7_75t_[A-Z]+$} [$master getName]]} {
      lappend filler_cells [$master getName]
    }
  }
}
filler_placement $filler_cells
check_placement -verbose
connect_supplies

save_stage 6_final
write_verilog -remove_cells [concat $tap_cell $filler_cells] $out_dir/6_final.v

read_extraction 6_final
report_stage 6_final
report_scenes 6_final
report_clock_arrivals 6_final 0.05

set report $out_dir/reports/6_final.rpt
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay min -scenes $hold_scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 >> $report

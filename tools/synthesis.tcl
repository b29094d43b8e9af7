set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries: kit cells first, since the first file sets the time unit
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# sources
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)

# registers keep their names and polarity for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

link_design $top

# constraints in flow mode: scan_en free
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# clock gates of the source stay, including those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# port budgets count from the registers' mean clock arrival, as at sign-off, not from the clock's source
set_clock_latency 0 [all_clocks]

# 5% more late derate than the layout's, as room for what placement loses
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
write_register_record $out/registers.tsv

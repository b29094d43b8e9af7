source [file join [file dirname [info script]] common.tcl]

# the netlist of a saved stage without its taps, for the leakage before and after the threshold recovery
set stage $::env(STAGE)
load_stage $stage
write_verilog -remove_cells [list $tap_cell] $out_dir/$stage.v

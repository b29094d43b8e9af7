source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn

# placement for the chains
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# constraints read after stitching: exceptions from ports were lost when edits came after them
read_timing
require_constrained 3_1_global_place

# timing-driven placement
global_placement -timing_driven -incremental -density $place_density

# placement regions guide global placement only, since legalization would push the unnamed logic out of them
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

connect_supplies
save_stage 3_1_global_place
report_stage 3_1_global_place

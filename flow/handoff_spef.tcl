source [file join [file dirname [info script]] settings.tcl]
set final $::env(HANDOFF_FINAL)
set handoff_dir $::env(HANDOFF_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $final/6_final.def

# via resistance as sign-off takes it: the kit's extraction rules and its LEF hold none, so the values come from the
# kit's wire script, which gives them in kilohms for the estimates
set file [open $rc_script]
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $file]]
close $file
if {[llength $vias] == 0} {
  error "$rc_script gives no via resistance"
}
set tech [ord::get_db_tech]
foreach {line via resistance} $vias {
  [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
}
puts "spef: via resistance in ohms [join [lmap {line via resistance} $vias {format "%s %.1f" $via [expr {$resistance * 1000.0}]}] {, }]"

# the kit's rules hold a single corner, so the slow, typical and fast files carry the same extraction
define_process_corner -ext_model_index 0 kit
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $handoff_dir/${top}_$corner.spef
}

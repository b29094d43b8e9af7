source [file join [file dirname [info script]] settings.tcl]
set final $::env(HANDOFF_FINAL)
set handoff_dir $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set grade $::env(HANDOFF_GRADE)
set model ${top}_${grade}_${mode}_$corner

# one corner a session: with several loaded, the fast view takes the slow clock-to-output delays
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $final/6_final.odb
read_spef $handoff_dir/${top}_$corner.spef

# the model counts an input's driving cell into every arc, so the constraints are read without it
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set model_sdc $handoff_dir/work/${model}_model.sdc
set file [open $model_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $file

set ::sdc_mode $mode
set ::core_grade [string map {p .} $grade]
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $model_sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error $message
}
if {[string match -nocase *warning* $text]} {
  error "warnings while reading $model_sdc"
}

# in shift mode scan_en is left free, so that the model carries its checks at the shift clocks
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $model -cell_name $top $handoff_dir/work/${model}_written.lib

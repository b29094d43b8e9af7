source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# rails and lower straps hidden
set options {}
foreach layer {M1 M2 M3 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Instances/Physical/* false}
save_image -resolution 0.25 {*}$options $::env(PICTURE)

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# rails and lower straps hidden, or the layers that the caller names
set hidden {M1 M2 M3 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_HIDDEN)]} {
  set hidden $::env(PICTURE_HIDDEN)
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Instances/Physical/* false}
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE)

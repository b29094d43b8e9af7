source [file join [file dirname [info script]] settings.tcl]
set final $::env(HANDOFF_FINAL)
set handoff_dir $::env(HANDOFF_OUT)
set grade $::env(HANDOFF_GRADE)
set modes {func shift}
set corner_libs [dict create ss $::env(HANDOFF_SLOW_LIBS) tt $::env(HANDOFF_TYPICAL_LIBS) ff $::env(HANDOFF_FAST_LIBS)]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty $lib
  }
}
read_db $final/6_final.odb

# every mode at every corner, so that each port budget takes the register nearest the mean arrival at all three
foreach mode $modes {
  set_mode $mode
  dict for {corner libs} $corner_libs {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }
}
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $handoff_dir/${top}_[lindex [split [$scene name] _] end].spef
}

# constraints as sign-off reads them, behind the tree and at the grade's clock; any warning but the note on several
# scenes stops the run
set ::clock_tree_built 1
set ::core_grade [string map {p .} $grade]
foreach mode $modes {
  set ::sdc_mode $mode
  sta::redirect_string_begin
  set failed [catch {read_sdc -mode $mode $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  foreach line [split $text "\n"] {
    if {[string match -nocase *warning* $line] && ![string match *STA-1556* $line]} {
      error "warnings while reading $sdc in mode $mode: $line"
    }
  }
}

# the writer names each cell's library, which differs by corner, so the written file names the cell in any library
# and each corner's session finds its own; the driving cell is found the same way
foreach mode $modes {
  set written $handoff_dir/work/${top}_${grade}_$mode.sdc
  write_sdc -mode $mode $written
  set file [open $written]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set seen [dict create]
  foreach line $lines {
    regsub -all {get_lib_cells \{[^/]+/} $line "get_lib_cells \{*/" line
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    if {[string match set_timing_derate* $line] && [dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
    lappend kept $line
  }
  set file [open $handoff_dir/${top}_${grade}_$mode.sdc w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "sdc: $grade $mode written with [llength [lsearch -all $kept set_input_delay*]] input and [llength [lsearch -all $kept set_output_delay*]] output delays"
}

set clocks {clk_core clk_ring}

# each layout's trees have their own bounds; CHECK_CLOCK_BOUNDS names another file in their place
set layout_bounds {tall clock_bounds.txt wide clock_bounds_wide.txt}

proc fail {message} {
  puts "FAIL clock tree: $message"
  exit 1
}

proc is_tree_cell {master} {
  return [regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]
}

# buffers, inverters and clock gates reached from the clock port
proc tree_cells {port} {
  set count 0
  set seen {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || ![is_tree_cell [$inst getMaster]] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      incr count
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $count
}

# the rise edge's latency and skew from the timer's clock latency report
proc latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 1
  set text [sta::redirect_string_end]
  set block [lindex [regexp -inline {rise -> rise.*?(?=fall -> fall|$)} $text] 0]
  if {![regexp {network latency (\S+)\s.*?network latency (\S+)} $block -> early_pin late_pin]
      || ![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $block -> early late]
      || ![regexp {\n\s*(-?[\d.]+)\s+skew} $block -> skew]} {
    error "cannot read the latency report of $clock:\n$text"
  }
  return [list $early $late $skew $early_pin $late_pin]
}

# {clock {skew min max}} of one stage and corner from the bounds table
proc read_bounds {path stage corner} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set bounds {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 6 || ![string is double -strict [lindex $line 3]]
        || ![string is double -strict [lindex $line 4]] || ![string is double -strict [lindex $line 5]]} {
      error "cannot read line $number of $path: $line"
    }
    lassign $line row_stage clock row_corner skew early late
    if {$row_stage == $stage && $row_corner == $corner} {
      if {[dict exists $bounds $clock]} {
        error "$clock has two rows for $stage $corner in $path"
      }
      dict set bounds $clock [list $skew $early $late]
    }
  }
  return $bounds
}

if {[catch {
  foreach name {CHECK_OUT CHECK_DEF CHECK_STAGE CHECK_CORNER CHECK_PARASITICS TECH_LEF CELL_LEFS MACRO_LEFS SDC_FILE
                PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "tall"}]
  if {[info exists ::env(CHECK_CLOCK_BOUNDS)] && $::env(CHECK_CLOCK_BOUNDS) != ""} {
    set bounds_file $::env(CHECK_CLOCK_BOUNDS)
  } elseif {[dict exists $layout_bounds $layout]} {
    set bounds_file [file join [file dirname [info script]] [dict get $layout_bounds $layout]]
  } else {
    error "no clock tree bounds for the $layout layout"
  }
  set corner $::env(CHECK_CORNER)
  set bounds [read_bounds $bounds_file $::env(CHECK_STAGE) $corner]
  set parasitics $::env(CHECK_PARASITICS)
  set libraries [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]

  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env($libraries) {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
  set ::sdc_mode func
  if {[info exists ::env(GRADE)]} {
    set ::core_grade $::env(GRADE)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$parasitics == "placement"} {
    estimate_parasitics -placement
    set source "parasitics estimated from placement, an estimate"
  } elseif {$parasitics == "extract"} {
    # the timer takes the extraction through a written SPEF
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    file mkdir $::env(CHECK_OUT)
    set spef $::env(CHECK_OUT)/[file rootname [file tail $::env(CHECK_DEF)]].$corner.spef
    write_spef $spef
    read_spef $spef
    set source "parasitics extracted from the routed layout"
  } else {
    read_spef $parasitics
    set source "parasitics from [file tail $parasitics]"
  }
} message]} {
  fail "cannot run: $message"
}

puts "clock trees in $::env(CHECK_DEF), $corner corner, func mode, $::core_grade GHz grade, $source, bounds of $bounds_file"
set failures {}
if {[catch {
  foreach clock $clocks {
    if {[get_clocks -quiet $clock] == ""} {
      lappend failures "no clock $clock"
      continue
    }
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set sinks [get_full_name $pin] 1
    }
    if {[dict size $sinks] == 0} {
      lappend failures "$clock reaches no register"
      continue
    }

    # a built tree leaves no register on the port's own net
    set direct 0
    foreach term [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
      # the database escapes bus indices in names and the timer does not
      set name [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      if {[dict exists $sinks $name]} {
        incr direct
      }
    }
    set cells [tree_cells $clock]
    lassign [latency $clock] early late skew early_pin late_pin
    puts [format "%-9s %6d sinks, %5d buffers, inverters and gates; insertion %7.1f to %7.1f ps, skew %6.1f ps (%s to %s)" \
      $clock [dict size $sinks] $cells $early $late $skew $early_pin $late_pin]
    if {$direct > 0 || $cells == 0} {
      lappend failures "$clock has no tree: $direct registers on its port's net, $cells tree cells"
    }

    # bounds of this stage and corner
    if {![dict exists $bounds $clock]} {
      lappend failures "no bounds for $clock at the $::env(CHECK_STAGE) $corner corner in $bounds_file"
      continue
    }
    lassign [dict get $bounds $clock] skew_bound early_bound late_bound
    puts [format "%-9s bounds: insertion %.1f to %.1f ps, skew %.1f ps" $clock $early_bound $late_bound $skew_bound]
    if {$skew > $skew_bound} {
      lappend failures [format "%s skew %.1f ps over %.1f ps" $clock $skew $skew_bound]
    }
    if {$early < $early_bound} {
      lappend failures [format "%s insertion %.1f ps under %.1f ps" $clock $early $early_bound]
    }
    if {$late > $late_bound} {
      lappend failures [format "%s insertion %.1f ps over %.1f ps" $clock $late $late_bound]
    }
  }
} message]} {
  fail "cannot run: $message"
}

if {[llength $failures] > 0} {
  puts "FAIL clock tree ($corner): [join $failures {; }]"
  exit 1
}
puts "PASS clock tree ($corner): [llength $clocks] clocks with built trees, within their skew and insertion bounds"

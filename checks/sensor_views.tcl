set views [expr {[info exists ::env(SENSOR_VIEWS)] ? $::env(SENSOR_VIEWS) : "views"}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc read_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc same_number {a b} {
  expr {abs($a - $b) <= 1e-9 * max(1.0, abs($a), abs($b))}
}

proc on_grid {value step} {
  set units [expr {$value / $step}]
  expr {abs($units - round($units)) < 1e-6}
}

# pins of the specification: name direction width
set signal_pins {
  clk input 1
  start input 1
  sel input 2
  code output 10
  done output 1
}
set supply_pins {VDD_SNS power VSS ground}

proc expand {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set expected_bits {}
foreach {name direction width} $signal_pins {
  foreach bit [expand $name $width] {
    dict set expected_bits $bit $direction
  }
}

# kit

if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef [glob $platform/lef/asap7_tech_*.lef]

proc kit_tracks {platform layer} {
  set text [read_file $platform/openRoad/make_tracks.tcl]
  if {![regexp "make_tracks $layer -x_offset (\\S+) -x_pitch (\\S+) -y_offset (\\S+) -y_pitch (\\S+)" $text -> x_offset x_pitch y_offset y_pitch]} {
    error "no tracks for $layer in make_tracks.tcl"
  }
  return [list $x_offset $x_pitch $y_offset $y_pitch]
}

proc tech_layer {text layer key} {
  if {![regexp "\nLAYER $layer\n(.*?)\nEND $layer" $text -> body]} {
    error "layer $layer missing from the technology LEF"
  }
  if {![regexp "\n\\s*$key\\s+(\\S+)\\s*;" $body -> value]} {
    error "$key of $layer missing from the technology LEF"
  }
  return $value
}

set tech_text [read_file $tech_lef]
if {![regexp {MANUFACTURINGGRID\s+(\S+)\s*;} $tech_text -> grid]} {
  error "no MANUFACTURINGGRID in the technology LEF"
}
set m6_width [tech_layer $tech_text M6 WIDTH]
set m6_direction [tech_layer $tech_text M6 DIRECTION]
set m7_direction [tech_layer $tech_text M7 DIRECTION]
lassign [kit_tracks $platform M6] - - m6_offset m6_pitch
lassign [kit_tracks $platform M7] m7_offset m7_pitch - -
if {$m6_direction ne "HORIZONTAL" || $m7_direction ne "VERTICAL"} {
  error "unexpected M6/M7 directions $m6_direction/$m7_direction"
}

# LEF

proc parse_lef {text} {
  set pins {}
  set obstructions {}
  set macro ""
  set size {}
  set class ""
  set pin ""
  set layer ""
  set in_obs 0
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(VERSION \S+|BUSBITCHARS "\[\]"|DIVIDERCHAR "/"|ORIGIN 0 0|SYMMETRY [XY ]+|END LIBRARY)( ;)?$} $line]} {
      continue
    } elseif {[regexp {^MACRO (\S+)$} $line -> macro]} {
    } elseif {[regexp {^CLASS (\S+) ;$} $line -> class]} {
    } elseif {[regexp {^FOREIGN (\S+) 0 0 ;$} $line]} {
    } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
      dict set pins $pin {direction "" use "" shapes {}}
    } elseif {$pin ne "" && [regexp {^DIRECTION (\S+) ;$} $line -> value]} {
      dict set pins $pin direction $value
    } elseif {$pin ne "" && [regexp {^USE (\S+) ;$} $line -> value]} {
      dict set pins $pin use $value
    } elseif {$line eq "PORT"} {
    } elseif {$line eq "OBS"} {
      set in_obs 1
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
    } elseif {[regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
      foreach value [list $x0 $y0 $x1 $y1] {
        if {![string is double -strict $value]} {
          error "line $number: bad coordinate $value"
        }
      }
      if {$in_obs} {
        lappend obstructions [list $layer $x0 $y0 $x1 $y1]
      } elseif {$pin ne ""} {
        dict with pins $pin {
          lappend shapes [list $layer $x0 $y0 $x1 $y1]
        }
      } else {
        error "line $number: RECT outside a pin or OBS"
      }
    } elseif {$line eq "END"} {
      set in_obs 0
    } elseif {[regexp {^END (\S+)$} $line -> name]} {
      if {$name eq $pin} {
        set pin ""
      } elseif {$name ne $macro} {
        error "line $number: END $name closes nothing open"
      }
    } else {
      error "line $number: unparsed LEF statement '$line'"
    }
  }
  return [dict create macro $macro class $class size $size pins $pins obstructions $obstructions]
}

proc check_lef {path} {
  global grid m6_width m6_offset m6_pitch m7_offset m7_pitch expected_bits supply_pins tech_lef

  # the router's own reader takes it with the technology LEF
  if {[catch {
    read_lef $tech_lef
    read_lef $path
  } message]} {
    fail "LEF does not load: $message"
  }
  set master [[ord::get_db] findMaster hornet_sensor]
  expect {$master ne "NULL" && $master ne ""} "LEF: the reader finds macro hornet_sensor"

  set lef [parse_lef [read_file $path]]
  expect {[dict get $lef macro] eq "hornet_sensor"} "LEF: macro name hornet_sensor"
  expect {[dict get $lef class] eq "BLOCK"} "LEF: CLASS BLOCK"
  lassign [dict get $lef size] width height
  expect {[same_number $width 14.0] && [same_number $height 12.0]} "LEF: size $width x $height (14 x 12)"

  set pins [dict get $lef pins]
  set names [lsort [dict keys $pins]]
  set wanted [lsort [concat [dict keys $expected_bits] [dict keys $supply_pins]]]
  expect {$names eq $wanted} "LEF: pin names [join $names]"

  foreach name $names {
    set direction [dict get $pins $name direction]
    set use [dict get $pins $name use]
    set shapes [dict get $pins $name shapes]
    if {[llength $shapes] == 0} {
      fail "LEF: pin $name has no shape"
      continue
    }
    if {[dict exists $supply_pins $name]} {
      set kind [dict get $supply_pins $name]
      expect {$use eq [string toupper $kind] && $direction eq "INOUT"} "LEF: $name USE $use DIRECTION $direction"
      set layer_wanted M7
    } elseif {[dict exists $expected_bits $name]} {
      set direction_wanted [string toupper [dict get $expected_bits $name]]
      set use_wanted [expr {$name eq "clk" ? {CLOCK SIGNAL} : {SIGNAL}}]
      expect {$direction eq $direction_wanted && $use in $use_wanted} "LEF: $name DIRECTION $direction USE $use"
      set layer_wanted M6
    } else {
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set where "LEF: $name shape $x0 $y0 $x1 $y1"
      if {$layer ne $layer_wanted} {
        fail "$where on $layer, not $layer_wanted"
        continue
      }
      set gridded 1
      foreach value [list $x0 $y0 $x1 $y1] {
        if {![on_grid $value $grid]} {
          set gridded 0
        }
      }
      expect $gridded "$where on the $grid um manufacturing grid"
      expect {$x0 >= 0 && $y0 >= 0 && $x1 <= $width && $y1 <= $height && $x0 < $x1 && $y0 < $y1} "$where inside the outline"
      if {$layer eq "M6"} {
        set centre [expr {($y0 + $y1) / 2.0}]
        expect {[on_grid [expr {$centre - $m6_offset}] $m6_pitch] && [same_number [expr {$y1 - $y0}] $m6_width]} "$where on an M6 track (offset $m6_offset, pitch $m6_pitch, width $m6_width)"
        expect {[same_number $x0 0] || [same_number $x1 $width]} "$where reaches the west or east edge"
      } else {
        set centre [expr {($x0 + $x1) / 2.0}]
        expect {[on_grid [expr {$centre - $m7_offset}] $m7_pitch]} "$where centred on an M7 track (offset $m7_offset, pitch $m7_pitch)"
      }
    }
  }

  # shapes of different pins must not touch
  set flat {}
  dict for {name info} $pins {
    foreach shape [dict get $info shapes] {
      lappend flat [concat [list $name] $shape]
    }
  }
  set shorts 0
  foreach a $flat {
    foreach b $flat {
      lassign $a name_a layer_a ax0 ay0 ax1 ay1
      lassign $b name_b layer_b bx0 by0 bx1 by1
      if {$name_a ne $name_b && $layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        incr shorts
      }
    }
  }
  expect {$shorts == 0} "LEF: no two pins touch"

  foreach layer {M1 M2 M3 M4 M5} {
    set covered 0
    foreach obstruction [dict get $lef obstructions] {
      lassign $obstruction obs_layer x0 y0 x1 y1
      if {$obs_layer eq $layer && $x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
        set covered 1
      }
    }
    expect $covered "LEF: obstruction on $layer over the whole body"
  }
  foreach obstruction [dict get $lef obstructions] {
    set layer [lindex $obstruction 0]
    expect {$layer in {M1 M2 M3 M4 M5}} "LEF: obstruction layer $layer within M1 to M5"
  }
}

# Liberty: a small reader of the group syntax

proc liberty_tokens {text} {
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+} $text]
  set rest [regsub -all {"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+} $text ""]
  if {[string trim $rest] ne ""} {
    error "Liberty text that is no token: [string range [string trim $rest] 0 40]"
  }
  return $tokens
}

proc liberty_body {tokens indexName} {
  upvar $indexName index
  set statements {}
  while {$index < [llength $tokens]} {
    set name [lindex $tokens $index]
    if {$name eq "\}"} {
      incr index
      return $statements
    }
    set next [lindex $tokens [expr {$index + 1}]]
    if {$next eq ":"} {
      set value {}
      incr index 2
      while {[lindex $tokens $index] ne ";"} {
        if {$index >= [llength $tokens] || [lindex $tokens $index] in {"\{" "\}"}} {
          error "attribute $name has no closing semicolon"
        }
        lappend value [string trim [lindex $tokens $index] "\""]
        incr index
      }
      incr index
      lappend statements [list attribute $name [join $value " "]]
    } elseif {$next eq "("} {
      set arguments {}
      incr index 2
      while {[lindex $tokens $index] ne ")"} {
        if {$index >= [llength $tokens]} {
          error "group or attribute $name is not closed"
        }
        set token [lindex $tokens $index]
        if {$token ne ","} {
          lappend arguments [string trim $token "\""]
        }
        incr index
      }
      incr index
      set after [lindex $tokens $index]
      if {$after eq "\{"} {
        incr index
        set body [liberty_body $tokens index]
        lappend statements [list group $name $arguments $body]
      } elseif {$after eq ";"} {
        incr index
        lappend statements [list complex $name $arguments]
      } else {
        error "unparsed Liberty after $name (...): $after"
      }
    } else {
      error "unparsed Liberty statement at '$name $next'"
    }
  }
  return $statements
}

proc liberty_parse {text} {
  set index 0
  set tokens [liberty_tokens $text]
  set top [liberty_body $tokens index]
  if {[llength $top] != 1 || [lindex $top 0 0] ne "group" || [lindex $top 0 1] ne "library"} {
    error "a Liberty file holds one library group"
  }
  return [lindex $top 0]
}

proc attribute {group name} {
  foreach statement [lindex $group 3] {
    if {[lindex $statement 0] eq "attribute" && [lindex $statement 1] eq $name} {
      return [lindex $statement 2]
    }
  }
  return ""
}

proc groups {group name} {
  set found {}
  foreach statement [lindex $group 3] {
    if {[lindex $statement 0] eq "group" && [lindex $statement 1] eq $name} {
      lappend found $statement
    }
  }
  return $found
}

proc complexes {group name} {
  set found {}
  foreach statement [lindex $group 3] {
    if {[lindex $statement 0] eq "complex" && [lindex $statement 1] eq $name} {
      lappend found [lindex $statement 2]
    }
  }
  return $found
}

proc table_values {group} {
  set values {}
  foreach arguments [complexes $group values] {
    foreach row $arguments {
      foreach value [split $row ","] {
        lappend values [string trim $value]
      }
    }
  }
  return $values
}

proc time_in_ps {value unit} {
  switch -- $unit {
    1ps {return $value}
    10ps {return [expr {$value * 10.0}]}
    1ns {return [expr {$value * 1000.0}]}
    default {error "time unit $unit"}
  }
}

proc power_in_mw {value unit} {
  switch -- $unit {
    1pW {return [expr {$value * 1e-9}]}
    1nW {return [expr {$value * 1e-6}]}
    1uW {return [expr {$value * 1e-3}]}
    1mW {return $value}
    default {error "leakage power unit $unit"}
  }
}

# the kit's library conventions, from the header of its sequential library
proc kit_header {platform corner} {
  set path [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]
  set text [read_file [lindex $path 0]]
  set header [string range $text 0 [string first "cell (" $text]]
  set kit {}
  foreach key {time_unit voltage_unit current_unit leakage_power_unit nom_process nom_temperature nom_voltage default_operating_conditions} {
    if {![regexp "\n\\s*$key\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $header -> value]} {
      error "kit $corner library lacks $key"
    }
    dict set kit $key [string trim $value]
  }
  if {![regexp {capacitive_load_unit\s*\(([^)]*)\)} $header -> value]} {
    error "kit $corner library lacks capacitive_load_unit"
  }
  dict set kit capacitive_load_unit [string map {" " ""} $value]
  if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([^)\s]+)\s*\)} $header -> value]} {
    error "kit $corner library lacks voltage_map VDD"
  }
  dict set kit vdd $value
  if {![regexp {operating_conditions\s*\((\S+)\)\s*\{([^\}]*)\}} $header -> name body]} {
    error "kit $corner library lacks operating_conditions"
  }
  dict set kit conditions $name
  foreach key {process temperature voltage} {
    regexp "$key\\s*:\\s*(\[^;\\s\]+)" $body -> value
    dict set kit condition_$key $value
  }
  return $kit
}

proc check_liberty {path corner} {
  global platform signal_pins
  set tag "Liberty $corner:"

  # the timer's own reader
  if {[catch {read_liberty $path} message]} {
    fail "$tag does not load in the timer: $message"
  }

  set kit [kit_header $platform [string toupper $corner]]
  set library [liberty_parse [read_file $path]]
  expect {[lindex $library 2] eq "hornet_sensor_$corner"} "$tag library name [lindex $library 2]"

  foreach key {time_unit voltage_unit current_unit leakage_power_unit nom_process nom_temperature nom_voltage default_operating_conditions} {
    set value [attribute $library $key]
    set wanted [dict get $kit $key]
    set same [expr {[string is double -strict $wanted] ? ([string is double -strict $value] && [same_number $value $wanted]) : $value eq $wanted}]
    expect $same "$tag $key $value (kit $wanted)"
  }
  set load [join [lindex [complexes $library capacitive_load_unit] 0] ","]
  expect {$load eq [dict get $kit capacitive_load_unit]} "$tag capacitive_load_unit $load (kit [dict get $kit capacitive_load_unit])"

  set conditions [groups $library operating_conditions]
  expect {[llength $conditions] == 1 && [lindex $conditions 0 2] eq [dict get $kit conditions]} "$tag operating conditions [lindex $conditions 0 2] (kit [dict get $kit conditions])"
  foreach key {process temperature voltage} {
    set value [attribute [lindex $conditions 0] $key]
    expect {[string is double -strict $value] && [same_number $value [dict get $kit condition_$key]]} "$tag operating $key $value"
  }

  set maps {}
  foreach arguments [complexes $library voltage_map] {
    dict set maps [lindex $arguments 0] [lindex $arguments 1]
  }
  expect {[dict exists $maps VDD_SNS] && [same_number [dict get $maps VDD_SNS] [dict get $kit vdd]]} "$tag VDD_SNS at the kit's core voltage [dict get $kit vdd]"
  expect {[dict exists $maps VSS] && [same_number [dict get $maps VSS] 0]} "$tag VSS at 0 V"

  set cells [groups $library cell]
  if {[llength $cells] != 1 || [lindex $cells 0 2] ne "hornet_sensor"} {
    fail "$tag one cell hornet_sensor"
    return
  }
  set cell [lindex $cells 0]
  set area [attribute $cell area]
  expect {[string is double -strict $area] && [same_number $area 168]} "$tag area $area (14 x 12)"

  set supplies {}
  foreach pg [groups $cell pg_pin] {
    dict set supplies [lindex $pg 2] [attribute $pg pg_type]
  }
  expect {[dict size $supplies] == 2 && [dict get $supplies VDD_SNS] eq "primary_power" && [dict get $supplies VSS] eq "primary_ground"} "$tag pg_pins VDD_SNS power, VSS ground"

  set unit [attribute $library leakage_power_unit]
  set power 0.0
  foreach leakage [groups $cell leakage_power] {
    if {[attribute $leakage related_pg_pin] eq "VDD_SNS"} {
      set power [expr {$power + [power_in_mw [attribute $leakage value] $unit]}]
    }
  }
  expect {[same_number $power 0.2]} "$tag leakage on VDD_SNS $power mW (0.2 mW)"

  # types give the bus widths
  set types {}
  foreach type [groups $library type] {
    set width [attribute $type bit_width]
    set from [attribute $type bit_from]
    set to [attribute $type bit_to]
    if {$width != abs($from - $to) + 1} {
      fail "$tag type [lindex $type 2] width $width against $from:$to"
    }
    dict set types [lindex $type 2] [list $width [expr {min($from, $to)}]]
  }

  set found {}
  foreach kind {pin bus} {
    foreach pin [groups $cell $kind] {
      set name [lindex $pin 2]
      set width 1
      if {$kind eq "bus"} {
        set type [attribute $pin bus_type]
        if {![dict exists $types $type]} {
          fail "$tag bus $name has no type $type"
          continue
        }
        lassign [dict get $types $type] width low
        expect {$low == 0} "$tag bus $name ends at bit 0"
      }
      dict set found $name [list [attribute $pin direction] $width $pin]
    }
  }
  expect {[lsort [dict keys $found]] eq [lsort [dict keys [dict create {*}[concat {*}[lmap {n d w} $signal_pins {list $n x}]]]]]} "$tag pins [lsort [dict keys $found]]"

  set time_unit [attribute $library time_unit]
  foreach {name direction width} $signal_pins {
    if {![dict exists $found $name]} {
      continue
    }
    lassign [dict get $found $name] found_direction found_width pin
    expect {$found_direction eq $direction && $found_width == $width} "$tag $name $found_direction width $found_width"
    expect {[attribute $pin related_power_pin] eq "VDD_SNS" && [attribute $pin related_ground_pin] eq "VSS"} "$tag $name related to VDD_SNS and VSS"
    if {$name eq "clk"} {
      expect {[attribute $pin clock] eq "true"} "$tag clk is a clock pin"
      continue
    }
    set arcs {}
    foreach timing [groups $pin timing] {
      if {[attribute $timing related_pin] ne "clk"} {
        fail "$tag $name has an arc from [attribute $timing related_pin]"
        continue
      }
      set type [attribute $timing timing_type]
      set values {}
      foreach table {rise_constraint fall_constraint cell_rise cell_fall} {
        foreach group [groups $timing $table] {
          foreach value [table_values $group] {
            lappend values [time_in_ps $value $time_unit]
          }
        }
      }
      dict lappend arcs $type {*}$values
    }
    if {$direction eq "input"} {
      set limits {setup_rising 300 hold_rising 100}
    } else {
      set limits {rising_edge 1500}
    }
    expect {[lsort [dict keys $arcs]] eq [lsort [dict keys $limits]]} "$tag $name arcs [dict keys $arcs]"
    foreach {type limit} $limits {
      set values [expr {[dict exists $arcs $type] ? [dict get $arcs $type] : {}}]
      set exact [expr {[llength $values] > 0}]
      foreach value $values {
        if {![same_number $value $limit]} {
          set exact 0
        }
      }
      expect $exact "$tag $name $type $limit ps"
    }
  }
}

# CDL

proc check_cdl {path} {
  global expected_bits supply_pins
  set text [read_file $path]
  regsub -all {\n\+} $text " " text
  set subcircuit ""
  set ports {}
  set directions {}
  set ends 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp -nocase {^\.subckt\s+(\S+)\s+(.*)$} $line -> subcircuit rest]} {
      set ports [regexp -all -inline {\S+} $rest]
    } elseif {[regexp {^\*\.PININFO\s+(.*)$} $line -> rest]} {
      foreach item [regexp -all -inline {\S+} $rest] {
        if {![regexp {^(.+):([IOB])$} $item -> name direction]} {
          error "unparsed PININFO item $item"
        }
        dict set directions $name $direction
      }
    } elseif {[regexp -nocase {^\.ends\s*(\S*)$} $line]} {
      incr ends
    } elseif {[string index $line 0] eq "*"} {
      continue
    } else {
      error "CDL line that a ports-only netlist does not hold: $line"
    }
  }
  expect {$subcircuit eq "hornet_sensor" && $ends == 1} "CDL: one .SUBCKT hornet_sensor with its .ENDS"
  set wanted [lsort [concat [dict keys $expected_bits] [dict keys $supply_pins]]]
  expect {[lsort $ports] eq $wanted && [llength $ports] == [llength $wanted]} "CDL: ports [join $ports]"
  expect {[lsort [dict keys $directions]] eq $wanted} "CDL: PININFO names every port"
  dict for {name direction} $directions {
    if {[dict exists $supply_pins $name]} {
      set wanted_direction B
    } elseif {[dict exists $expected_bits $name]} {
      set wanted_direction [expr {[dict get $expected_bits $name] eq "input" ? "I" : "O"}]
    } else {
      continue
    }
    if {$direction ne $wanted_direction} {
      fail "CDL: $name direction $direction, not $wanted_direction"
    }
  }
}

# simulation model

proc check_model {path} {
  global signal_pins
  set text [read_file $path]
  regsub -all {//[^\n]*} $text "" text
  if {![regexp {module\s+hornet_sensor\s*\((.*?)\);} $text -> header]} {
    error "no ANSI module header for hornet_sensor in the model"
  }
  set ports {}
  foreach item [split $header ","] {
    set item [string trim $item]
    if {![regexp {^(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)$} $item -> direction msb lsb name]} {
      error "unparsed model port '$item'"
    }
    set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    if {$msb ne "" && $lsb != 0} {
      fail "model: $name does not end at bit 0"
    }
    dict set ports $name [list $direction $width]
  }
  set wanted {}
  foreach {name direction width} $signal_pins {
    dict set wanted $name [list $direction $width]
  }
  expect {[lsort -stride 2 $ports] eq [lsort -stride 2 $wanted]} "model: ports [dict keys $ports] with their directions and widths"
}

if {[catch {
  check_lef $views/hornet_sensor.lef
  foreach corner {ss tt ff} {
    check_liberty $views/hornet_sensor_$corner.lib $corner
  }
  check_cdl $views/hornet_sensor.cdl
  check_model $views/hornet_sensor.v
} message]} {
  fail "the check could not run: $message"
}

if {$failures == 0} {
  puts "SENSOR VIEWS PASS ($views)"
  exit 0
}
puts "SENSOR VIEWS FAIL ($views): $failures failed"
exit 1

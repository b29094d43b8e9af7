# the specification allows super-low-threshold cells up to 28% of the logic cells; fill, decap and tap cells
# carry no logic and are left out
set limit 28.0
set physical {^(FILLER|FILLERxp5|DECAP|TAPCELL)}

# an optional tighter aim, such as the 22% that the threshold recovery gives the final layouts
if {[llength $argv] ni {1 2}} {
    puts stderr "usage: threshold_share.tcl NETLIST.v|LAYOUT.def ?AIM_PERCENT?"
    exit 2
}
set path [lindex $argv 0]
if {[llength $argv] == 2} {
    set aim [lindex $argv 1]
    if {![string is double -strict $aim] || $aim <= 0 || $aim > $limit} {
        puts "FAIL threshold share: the aim '$aim' is not a share above 0 and at most $limit%"
        exit 1
    }
    set limit $aim
}
set is_def [string match *.def $path]

# kit cells by threshold, one instance a line
array set count {R 0 L 0 SL 0 SRAM 0}
set in_components [expr {!$is_def}]
set channel [open $path]
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {$is_def} {
        if {[lindex $words 0] eq "COMPONENTS"} {
            set in_components 1
            continue
        }
        if {[lindex $words 0] eq "END" && [lindex $words 1] eq "COMPONENTS"} {
            set in_components 0
            continue
        }
        if {!$in_components || [lindex $words 0] ne "-"} {
            continue
        }
        set master [lindex $words 2]
    } else {
        set master [lindex $words 0]
    }
    if {[regexp $physical $master]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
        incr count($flavour)
    }
}
close $channel

set total [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$total == 0} {
    puts "FAIL threshold share: no kit logic cells found in $path"
    exit 1
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%), SRAM %d" $total $count(R) $count(L) $count(SL) $share $count(SRAM)]
if {$share > $limit} {
    puts [format "FAIL threshold share: SLVT %.1f%% of cells, over %g%%" $share $limit]
    exit 1
}
puts [format "PASS threshold share: SLVT %.1f%% of cells, at most %g%%" $share $limit]

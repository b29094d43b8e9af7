set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    continue
  }
  if {![dict exists $scan_flop_map $base]} {
    if {[string match DFF* $base]} {
      lappend kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

if {[llength $kept] > 0} {
  error "flops without a scan twin: [lsort -unique $kept]"
}
puts "scan swap: $swapped flops"

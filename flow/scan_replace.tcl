# Demotion engine scan flops

# Every flop of synthesis is a DFFHQNx1 to x3, and each has a scan twin SDFHx1 to x3 of the same
# threshold. The twin has two more pins, so the tool's own master swap refuses it: each flop is
# made again under its own name with the same connections, its scan enable on scan_en and its
# scan input left open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no net scan_en"
}

# collect the flops first, since the loop below changes the list of instances
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}

# replace each flop
set swapped 0
foreach flop $flops {
  lassign $flop inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no cell $scan_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# no plain flop may be left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    error "scan_replace: [$inst getName] is a $master, which has no scan twin here"
  }
}
puts "scan_replace: $swapped flops made scan flops, [llength [$scan_enable getITerms]] pins on scan_en"

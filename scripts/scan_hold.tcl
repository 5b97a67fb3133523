# Scan links and their hold buffers

# Reads the stage that LAYOUT_STAGE names (cts or route) from BUILD_DIR and reports the hold
# buffers, those that end on scan inputs, how far apart the clock paths of neighbours on a chain
# split, the wire from the scan ports to their flops and, once routed, the wire length.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set stage $::env(LAYOUT_STAGE)
read_layout $build_dir/$stage.odb
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Follow a hold buffer's output through buffers and inverters to the pins that end its chain.
proc final_loads {inst} {
  set loads {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo inst]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_buffer [$iterm getInst]]} {
        lappend todo [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# count the hold buffers and those that end on a scan input
set hold_buffers 0
set scan_hold_buffers 0
set scan_inputs {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_buffers
  set on_scan 0
  foreach iterm [final_loads $inst] {
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
      dict set scan_inputs [[$iterm getInst] getName] 1
      set on_scan 1
    }
  }
  incr scan_hold_buffers $on_scan
}
puts "scan_hold: $stage: $hold_buffers hold buffers, $scan_hold_buffers of them end on [dict size $scan_inputs] scan inputs"

# clock nets from a flop's clock pin up to the port, through buffers and clock gates
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver [$driver getInst]
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

# Walk back from a net past buffers and inverters to the flop or port that drives it.
proc link_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [[$net getFirstOutput] getInst]
    if {![is_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc distance {a b} {
  set a_box [$a getBBox]
  set b_box [$b getBBox]
  return [expr {abs([$a_box xMin] + [$a_box xMax] - [$b_box xMin] - [$b_box xMax]) / 2 +
    abs([$a_box yMin] + [$a_box yMax] - [$b_box yMin] - [$b_box yMax]) / 2}]
}

# Count the links by the tree level above the capturing flop's leaf where the two clock paths
# split: 0 is the same leaf, 1 two leaves of one buffer. Add up the straight distances of the
# links and of the port links.
set splits {}
set link_wire 0
set port_wire 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set source [link_source [[$inst findITerm SI] getNet]]
  if {[string match *dbBTerm* $source]} {
    incr port_wire [distance $source $inst]
    continue
  }
  incr link_wire [distance $source $inst]
  set launch [clock_path $source]
  set level 0
  foreach net [clock_path $inst] {
    if {$net in $launch} break
    incr level
  }
  dict incr splits $level
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set buffer [[[$bterm getNet] getFirstOutput] getInst]
    incr port_wire [distance $bterm [link_source [[$buffer findITerm A] getNet]]]
  }
}
foreach level [lsort -integer [dict keys $splits]] {
  puts "scan_hold: $stage: [dict get $splits $level] links split $level levels above the leaf"
}
puts [format "scan_hold: %s: %.0f um between neighbours on a chain, %.0f um from the scan ports to their flops, straight" \
  $stage [ord::dbu_to_microns $link_wire] [ord::dbu_to_microns $port_wire]]

# sum the routed wires
if {$stage eq "route"} {
  set length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  puts [format "scan_hold: %s: %.0f um of wire" $stage [ord::dbu_to_microns $length]]
}

# Demotion engine placement

source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Keep the clock inverters out of data repair. The scan reorder after the tree walks each scan
# input's path through BUF and INV cells only, and stopped at a CKINVDCx16 pair that repair had
# put on scan_in[2].
set_dont_use {CKINVDC*}

# Edge regions
# The registers of the tight port interfaces stand within 20 um of their edge: the AXI output
# registers at the west and east edges and the access lanes' capture registers under their pins
# in the north channel. They are found by connectivity, so that an RTL change keeps them.
set edge_depth 20.0

# register behind an output port, through buffers and inverters
proc port_register {port} {
  set pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  while {[llength $pin] == 1} {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
      return $cell
    }
    set cell_type [get_lib_cells -of_objects $cell]
    if {![get_property $cell_type is_buffer] && ![get_property $cell_type is_inverter]} break
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
  }
  return {}
}

# registers that an input port reaches through logic alone
proc port_capture_registers {port} {
  set registers {}
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $end is_port]} continue
    set cell [get_cells -of_objects $end]
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
      lappend registers $cell
    }
  }
  return $registers
}

proc close_boxes {region spans} {
  dict for {key span} $spans {
    odb::dbBox_create $region [lindex $key 0] [lindex $span 0] [lindex $key 1] [lindex $span 1]
  }
}

# Region of the row segments that lie within the edge depth of one die edge and within the pins'
# span along it, or within the depth beside that span where macros cover all of it. Rows that
# share their segments merge into one box, and slivers under 3 um go.
proc edge_region {name edge ports} {
  global block edge_depth
  set die [$block getDieArea]
  set depth [ord::microns_to_dbu $edge_depth]
  set low ""
  set high ""
  foreach port $ports {
    foreach bpin [[$block findBTerm [get_full_name $port]] getBPins] {
      set box [$bpin getBBox]
      set along [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      if {$low eq "" || $along < $low} { set low $along }
      if {$high eq "" || $along > $high} { set high $along }
    }
  }

  # clip each row to the window
  foreach widen [list 0 $depth] {
    set span_low [expr {$low - $widen}]
    set span_high [expr {$high + $widen}]
    switch $edge {
      north { set window [list $span_low [expr {[$die yMax] - $depth}] $span_high [$die yMax]] }
      south { set window [list $span_low [$die yMin] $span_high [expr {[$die yMin] + $depth}]] }
      west { set window [list [$die xMin] $span_low [expr {[$die xMin] + $depth}] $span_high] }
      east { set window [list [expr {[$die xMax] - $depth}] $span_low [$die xMax] $span_high] }
    }
    lassign $window window_x0 window_y0 window_x1 window_y1
    set segments {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set x0 [expr {max([$box xMin], $window_x0)}]
      set x1 [expr {min([$box xMax], $window_x1)}]
      if {[$box yMin] < $window_y0 || [$box yMax] > $window_y1 || $x1 - $x0 < [ord::microns_to_dbu 3.0]} continue
      dict lappend segments [$box yMin] [list $x0 $x1 [$box yMax]]
    }
    if {[dict size $segments]} break
  }
  if {![dict size $segments]} {
    error "place: no rows within $edge_depth um of the $edge edge beside the pins of the $name region"
  }

  # merge rows with equal segments into boxes
  set region [odb::dbRegion_create $block $name]
  set open {}
  foreach y [lsort -integer [dict keys $segments]] {
    set next {}
    foreach segment [lsort -index 0 -integer [dict get $segments $y]] {
      lassign $segment x0 x1 top
      set key "$x0 $x1"
      if {[dict exists $open $key] && [lindex [dict get $open $key] 1] == $y} {
        dict set next $key [list [lindex [dict get $open $key] 0] $top]
        dict unset open $key
      } else {
        dict set next $key [list $y $top]
      }
    }
    close_boxes $region $open
    set open $next
  }
  close_boxes $region $open
  return $region
}

proc add_to_region {region cells} {
  global block
  foreach cell $cells {
    $region addInst [$block findInst [get_full_name $cell]]
  }
}

set axi_read_outputs [get_ports {rd_*} -filter "direction == output"]
set axi_write_outputs [get_ports {wr_*} -filter "direction == output"]
set lane_inputs [get_ports {acc0_* acc1_*} -filter "direction == input"]
set edge_regions [dict create \
  axi_read [list [edge_region axi_read_region west $axi_read_outputs] $axi_read_outputs] \
  axi_write [list [edge_region axi_write_region east $axi_write_outputs] $axi_write_outputs] \
  lanes [list [edge_region lane_region north $lane_inputs] $lane_inputs]]

# place the interface registers in their regions
dict for {name entry} $edge_regions {
  lassign $entry region ports
  set registers {}
  foreach port $ports {
    if {$name eq "lanes"} {
      lappend registers {*}[port_capture_registers $port]
    } else {
      lappend registers {*}[port_register $port]
    }
  }
  set registers [get_cells [lsort -unique [lmap cell $registers {get_full_name $cell}]]]
  if {![llength $registers]} {
    error "place: no registers found for the $name region"
  }
  add_to_region $region $registers
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + [$box getDX] * [$box getDY] / 1e6}]
  }
  puts [format "place: %d registers of %d %s ports in %d boxes of %.0f um2" [llength $registers] [llength $ports] $name \
    [llength [$region getBoundaries]] $area]
}

# Place the cells with the pins free, add the spare cells, stitch the scan chains by that
# placement, then place the cells again by timing, against the pins of the committed abstract.
set density 0.60
global_placement -skip_io -density $density
source [file join $flow_dir spares.tcl]
source [file join $flow_dir scan_stitch.tcl]

# buffer the ports, whose drivers and loads lie outside
buffer_ports -inputs -outputs

# Give the AXI outputs a stronger port buffer, held so that the repairs below do not size it
# back, and put the port buffers of each region's ports into that region beside their registers.
set axi_port_buffer BUFx6f_ASAP7_75t_L
dict for {name entry} $edge_regions {
  lassign $entry region ports
  set buffers {}
  foreach port $ports {
    set pins [get_pins -quiet -of_objects [get_nets -of_objects $port]]
    foreach cell [get_cells -quiet -of_objects $pins] {
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend buffers $cell
        if {$name ne "lanes"} {
          replace_cell $cell $axi_port_buffer
          set_dont_touch $cell
        }
      }
    }
  }
  add_to_region $region $buffers
  puts "place: [llength $buffers] port buffers of the $name region"
}

# Keep each port net as it is now, port and buffer alone. Setup repair at the clock tree stage
# otherwise moved a gate onto rd_rresp[0], and hold repair then pads the buffer's side instead.
# The clock nets stay free for the tree.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getName] in {clk apb_clk}} continue
  $net setDoNotTouch 1
}
global_placement -timing_driven -routability_driven -density $density

# free the spare cells for legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# repair setup at the slow corner; hold waits for the clock tree
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# Drop the regions once their cells stand. The later stages only legalize near where cells are,
# and a region would keep their hold cells and tree buffers out.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_stage_timing place
report_design_area
write_stage place

# Demotion engine placement

source [file join [file dirname [info script]] setup.tcl]
read_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the cells with the pins free, add the spare cells, stitch the scan chains by that
# placement, then place the cells again by timing, against the pins of the committed abstract.
set density 0.60
global_placement -skip_io -density $density
source [file join $flow_dir spares.tcl]
source [file join $flow_dir scan_stitch.tcl]

# buffer the ports, whose drivers and loads lie outside
buffer_ports -inputs -outputs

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

estimate_parasitics -placement
report_stage_timing place
report_design_area
write_stage place

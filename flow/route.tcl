# Demotion engine routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Leave room on the lower layers for pin access under the dense rows.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $build_dir/route.congestion.rpt

# Repair on global-route wires, with the constraints read again, so that the port budgets count
# from the tree's arrivals over these wires and not over none.
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design

# Repair setup, and list each cell that the repair resized or added. On the derivative the repair
# changes only the cells of failing paths, where the layout tool offers that; run on every cell, it
# resized about 1,000 cells with no path failing, which the recovery stage then took back.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$design eq "demotion_engine_16" && [llength [info procs repair_setup_failing]]} {
  repair_setup_failing
} else {
  repair_timing -setup
}
set changed 0
set channel [open $build_dir/route.setup_repair.txt w]
puts $channel "# Cells that setup repair on global-route wires resized or added, written by flow/route.tcl"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    puts $channel "added\t$name\t$master"
    incr changed
  } elseif {[dict get $masters $name] ne $master} {
    puts $channel "resized\t$name\t[dict get $masters $name]\t$master"
    incr changed
  }
}
close $channel
puts "route: setup repair changed $changed cells, listed in route.setup_repair.txt"
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/route.congestion_incremental.rpt
repair_antennas -ratio_margin 30
write_stage global_route

# Stop at the global-route database for a trial that needs no detailed routing.
if {[info exists ::env(FLOW_STOP_AT_GLOBAL_ROUTE)] && $::env(FLOW_STOP_AT_GLOBAL_ROUTE)} {
  puts "route: stopped after the global-route database"
  exit
}

# Route signals and clocks on M2 to M7; M1 serves the cells' own pins.
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Repair antennas that the wires broke, and route the repairs.
if {[check_antennas -report_file $build_dir/route.antenna.rpt] > 0} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  check_antennas -report_file $build_dir/route.antenna.rpt
}

# Repair hold and setup again on extracted wires, with the budgets taken from them, where the
# layout tool's hooks offer a repair that routes and extracts each round again.
extract_for_timing route_detailed
read_constraints
set_propagated_clock [all_clocks]
if {[llength [info procs repair_routed]]} {
  repair_routed $bottom_layer $top_layer
}

# Write the layout before extraction, which drops the router's patches. The recovery stage
# takes it from here and fills the rows.
write_stage routed

extract_for_timing routed
read_constraints
set_propagated_clock [all_clocks]
report_clock_skew
report_stage_timing routed

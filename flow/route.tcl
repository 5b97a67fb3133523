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

# Repair setup, and list each cell that the repair resized or added. The repair changes only the
# cells of failing paths, where the layout tool offers that; run on every cell, it resized about
# 1,000 cells of the derivative with no path failing, which the recovery stage then took back.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Set the hold checks aside during the repair and hold the hold cells of the clock tree stage. A
# repair that sees hold mends, within its own try, the hold that its sizing breaks. On the lane
# inputs, whose window is narrow, that cost more setup than the sizing won, so the whole try was
# taken back and no cell changed. Hold repair follows below.
set hold_cells [get_cells -quiet hold*]
set_dont_touch $hold_cells
set_false_path -hold -from [all_clocks]
if {[llength [info procs repair_setup_failing]]} {
  repair_setup_failing
} else {
  repair_timing -setup
}
unset_dont_touch $hold_cells

# restore the constraints' own hold checks, the crossings' false paths among them
unset_path_exceptions -hold -from [all_clocks]
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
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

# Hold floor on extracted wires
# Repair hold again wherever an endpoint is left under the +5 ps goal at either corner, and route
# the new cells. The routed repair above is the layout tool's own, so it may be missing, and it
# takes back a round that costs setup, which can leave such endpoints. The repair aims at the flow's
# 10 ps margin, since sign-off extracts again and read hold up to 1.3 ps lower at release 2.0.
set hold_floor 5.0
set hold_margin 10.0
extract_for_timing routed_hold
read_constraints
set_propagated_clock [all_clocks]

# Run a change, place only the cells that it adds, so that the routed wires of the others stay,
# route them and extract again.
proc place_and_route_new {change} {
  global block build_dir bottom_layer top_layer
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  global_route -start_incremental
  uplevel 1 $change
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $build_dir/route.congestion_hold.rpt
  detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  extract_for_timing routed_hold
  read_constraints
  set_propagated_clock [all_clocks]
}

set previous ""
for {set round 1} {1} {incr round} {
  set fast [worst_slack -min -corner fast]
  set slow [worst_slack -min -corner slow]
  set worst [expr {min($fast, $slow)}]
  puts [format "route: hold floor round %d, worst hold %.1f ps (fast), %.1f ps (slow)" $round $fast $slow]
  if {$worst >= $hold_floor || $round > 3 || ($previous ne "" && $worst < $previous + 0.1)} break
  set previous $worst
  place_and_route_new {
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin
  }
}

# Pad each endpoint that is still under the margin with a delay cell ahead of its pin, where setup
# at the slow corner has room for it. The repair buffers a driver's net for all of its loads, and
# on a lane input that net also feeds a path with next to no setup slack, so it adds nothing there.
set pad_cell BUFx2_ASAP7_75t_L
set pad_setup 30.0
set pad_pins [dict create]
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup < $pad_setup} {
      puts [format "route: %s keeps %.1f ps of hold, with %s ps of setup" [get_full_name $pin] \
        [get_property $path slack] $setup]
      continue
    }
    dict set pad_pins [get_full_name $pin] $pin
  }
}
if {[dict size $pad_pins]} {
  place_and_route_new {
    dict for {name pin} $pad_pins {
      lassign [[$block findITerm $name] getAvgXY] - x y
      insert_buffer -buffer_cell $pad_cell -load_pins [list $pin] -location [list [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y]] -buffer_name hold_floor -net_name hold_floor_net
    }
  }
}
puts "route: [dict size $pad_pins] endpoints padded with $pad_cell, worst hold [format %.1f [worst_slack -min -corner fast]] ps\
  (fast), [format %.1f [worst_slack -min -corner slow]] ps (slow)"

# Balance the access lanes' capture endpoints
# A lane input's setup and hold slack add up to a window of about 13 to 43 ps, which hold cells can
# only move between the two, at two slow-corner picoseconds for each fast-corner one. Where such an
# endpoint misses +13 ps of setup or +8 ps of hold, step the threshold of one cell on
# the path of its worse side, slower for hold and faster for setup, and keep the step that leaves
# its lesser margin highest. The design's worst setup and hold may fall only where they stood under
# their goals already, and not below the margin that the step leaves. A threshold swap keeps the
# cell's footprint and wires.
# The lanes aim 3 ps above the setup and hold goals. Their budgets count from the register nearest
# the tree's mean arrival, which the recovery stage and sign-off pick again on their own extraction,
# and a new pick moved every lane input by up to 2 ps on the layouts of release 5.0, where sign-off
# also read hold up to 2.5 ps below the flow.
set setup_goal 10.0
set lane_setup_target [expr {$setup_goal + 3.0}]
set lane_hold_target [expr {$hold_floor + 3.0}]
proc endpoint_margins {pin} {
  global lane_setup_target lane_hold_target
  return [list [expr {[get_property $pin slack_max] - $lane_setup_target}] [expr {[get_property $pin slack_min] - $lane_hold_target}]]
}
proc threshold_twin {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base threshold]} {
    return ""
  }
  set index [expr {[lsearch {SL L R} $threshold] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[lindex {SL L R} $index]
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}
read_rvt_views
set lane_ports [get_ports {acc0_* acc1_*} -filter "direction == input"]
set steps 0
foreach pin [get_fanout -from $lane_ports -endpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  set start [endpoint_margins $pin]
  for {set step 0} {$step < 16} {incr step} {
    lassign [endpoint_margins $pin] setup_margin hold_margin_left
    set least [expr {min($setup_margin, $hold_margin_left)}]
    if {$least >= 0} break
    set direction [expr {$hold_margin_left < $setup_margin ? "slower" : "faster"}]
    set path [lindex [find_timing_paths -to $pin -path_delay [expr {$direction eq "slower" ? "min" : "max"}] \
      -group_path_count 1] 0]
    set design_setup [expr {min([worst_slack -max], $setup_goal)}]
    set design_hold [expr {min([worst_slack -min], $hold_floor)}]
    set best ""
    set best_least [expr {$least + 0.1}]
    foreach point [get_property $path points] {
      set point_pin [$point pin]
      if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} continue
      set cell [get_cells -of_objects $point_pin]
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} continue
      set master [get_property $cell ref_name]
      set twin [threshold_twin $master $direction]
      if {$twin eq ""} continue
      replace_cell $cell $twin
      set after [tcl::mathfunc::min {*}[endpoint_margins $pin]]
      if {$after > $best_least && [worst_slack -max] >= min($design_setup, $after + $lane_setup_target) - 0.01 && \
          [worst_slack -min] >= min($design_hold, $after + $lane_hold_target) - 0.01} {
        set best $cell
        set best_twin $twin
        set best_least $after
      }
      replace_cell $cell $master
    }
    if {$best eq ""} break
    replace_cell $best $best_twin
    incr steps
  }
  if {$step} {
    lassign $start setup_before hold_before
    lassign [endpoint_margins $pin] setup_after hold_after
    puts [format "route: %s, %d threshold steps, setup %.1f to %.1f ps, hold %.1f to %.1f ps" [get_full_name $pin] $step \
      [expr {$setup_before + $lane_setup_target}] [expr {$setup_after + $lane_setup_target}] [expr {$hold_before + $lane_hold_target}] \
      [expr {$hold_after + $lane_hold_target}]]
  }
}
puts [format "route: %d threshold steps on the lanes' capture paths, worst setup %.1f ps (slow), hold %.1f ps (fast), %.1f ps (slow)" \
  $steps [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

# list the endpoints still under the floor; sign-off judges them
set channel [open $build_dir/route.hold_floor.txt w]
puts $channel "# Endpoints under $hold_floor ps of hold after routing, written by flow/route.tcl"
set under 0
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_floor -group_path_count 100000 \
    -endpoint_path_count 1] {
    puts $channel [format "%s\t%.1f\t%s" $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    incr under
  }
}
close $channel
puts "route: $under endpoint checks under $hold_floor ps of hold after routing, listed in route.hold_floor.txt"

# Write the layout before extraction, which drops the router's patches. The recovery stage
# takes it from here and fills the rows.
write_stage routed

extract_for_timing routed
read_constraints
set_propagated_clock [all_clocks]
report_clock_skew
report_stage_timing routed

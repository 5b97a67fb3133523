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

# repair on global-route wires
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/route.congestion_incremental.rpt

detailed_route -output_drc $build_dir/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# fill the rows in both thresholds and reconnect the supplies
filler_placement [concat {*}[lmap vt {L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches.
write_stage route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage_timing route

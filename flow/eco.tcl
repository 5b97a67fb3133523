# Demotion engine timing repair on the routed layout

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time on the parasitics that sign-off extracted, one file a corner, where they exist.
foreach corner {slow fast} {
  set spef $build_dir/parasitics/$corner.spef
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
  } else {
    extract_for_timing eco_start
    break
  }
}

# Only new and resized cells move.
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement [concat {*}[lmap vt {L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
global_connect
write_stage eco

extract_for_timing eco
report_stage_timing eco

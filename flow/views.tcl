# Demotion engine hand-off views

# Run once for each corner with FLOW_CORNER set, and once with FLOW_VIEWS=common for the views
# that have no corner.
source [file join [file dirname [info script]] setup.tcl]
set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/route.odb

if {[info exists ::env(FLOW_VIEWS)] && $::env(FLOW_VIEWS) eq "common"} {
  # abstract, netlist and constraints
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog $views_dir/$design.v
  set ::clock_tree_built 1
  read_sdc $project_dir/constraints/${design}_func.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/$design.sdc
  puts "views: wrote $design.lef, $design.v and $design.sdc"
} else {
  # Time the block as sign-off does, in the functional mode with its scan enable held. The
  # driving cells of the ports are left out, because the model would count them into every
  # arc from a port and the level above counts its own drivers again.
  set corner [lindex $corners 0]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views_dir/${design}_$corner.spef
  read_spef $views_dir/${design}_$corner.spef
  set ::clock_tree_built 1
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell {args} {}
  read_sdc $project_dir/constraints/${design}_func.sdc
  rename set_driving_cell {}
  rename set_driving_cell_of_sdc set_driving_cell
  set_propagated_clock [all_clocks]
  write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
  puts "views: wrote ${design}_$corner.spef and ${design}_$corner.lib"
}

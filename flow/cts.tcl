# Demotion engine clock tree

source [file join [file dirname [info script]] setup.tcl]
read_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, which the tree uses, and not by the platform's mean.
set_wire_rc -clock -layer M5

# Build the trees from the south-edge clock pins with strong buffers.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets

# Read the constraints again, so that the port budgets count from the mean arrival of the tree.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
detailed_placement

# repair setup at the slow corner and hold at the fast one
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage_timing cts
write_stage cts

# Layout tool settings

# Hold the steps to the same effort in every run.
set_effort normal

# Repair setup and hold on extracted wires after detailed routing, with a hold margin of 10 ps;
# each round is routed and extracted again, and undone if it loses. The route stage calls this.
proc repair_routed {bottom_layer top_layer} {
  global platform
  repair_routed_timing -hold_margin 10 -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Repair setup on global-route wires by changing only the cells of failing paths. Without
# -few_cells the router's repair sizes every cell together, also on paths that met. The route
# stage calls this for a block that asks for it.
proc repair_setup_failing {} {
  repair_timing -setup -few_cells
}

# Open a trial of layout changes, then keep what followed it or take it back with its wiring. The
# recovery stage calls these around each batch of hold cells that it takes out.
proc trial_open {} {
  begin_trial
}
proc trial_close {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

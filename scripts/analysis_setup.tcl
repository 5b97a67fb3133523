# Routed layout for analysis

# Cap the flow setup's thread count, since analysis runs share the machine with builds.
set analysis_threads [expr {[info exists ::env(ANALYSIS_THREADS)] ? $::env(ANALYSIS_THREADS) : 4}]
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::analysis_threads)}]
}

# Stop the run with a reason that make shows.
proc fail {message} {
  puts "$::analysis_name: FAIL $message"
  exit 1
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "environment variable $name is not set"
    }
  }
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
}

require_env {BUILD_DIR ANALYSIS_DIR}
foreach file {route.odb route.spef} {
  require_file $::env(BUILD_DIR)/$file
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set analysis_dir $::env(ANALYSIS_DIR)
file mkdir $analysis_dir

# Read the routed layout and its extraction, then the constraints again, so that the port
# budgets count from the clock arrivals over the extracted wires, as at the end of routing.
proc read_routed_layout {} {
  global build_dir
  set ::clock_tree_built 1
  read_stage route
  read_spef $build_dir/route.spef
  read_constraints
  set_propagated_clock [all_clocks]
  set nets [llength [get_nets *]]
  if {$nets == 0} {
    fail "no nets in $build_dir/route.odb"
  }
  puts "$::analysis_name: read $build_dir/route.odb, [llength [get_cells *]] cells, $nets nets"
}

# A cell's clock network role, by its outputs.
proc drives_clock {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

source [file join [file dirname [file normalize [info script]]] endpoint_kind.tcl]

# RVT twin of a standard cell, or empty where the kit has none.
proc rvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master - base]} {
    return ""
  }
  return ${base}_ASAP7_75t_R
}

# Load the kit's RVT cells for each corner of the session, for what-if swaps.
proc read_rvt_cells {} {
  global lefs libs corners corner_process
  read_lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef
  foreach corner $corners {
    set process [dict get $corner_process $corner]
    read_liberty -corner $corner $libs/asap7sc7p5t_AO_RVT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_OA_RVT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_RVT_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
  }
}

proc open_output {name} {
  set path [file join $::analysis_dir $name]
  set channel [open $path w]
  return $channel
}

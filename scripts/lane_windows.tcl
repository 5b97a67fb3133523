# Access lane input windows

proc fail {message} {
  puts "lane_windows: FAIL $message"
  exit 1
}

foreach name {BUILD_DIR LAYOUT_STAGE WINDOWS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set stage $::env(LAYOUT_STAGE)
if {$stage ni {cts global_route route}} {
  fail "LAYOUT_STAGE must be cts, global_route or route, not $stage"
}
set layout_file $::env(BUILD_DIR)/$stage.odb
if {![file isfile $layout_file] || [file size $layout_file] == 0} {
  fail "missing or empty layout $layout_file"
}

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set_thread_count 4

# Time the layout with propagated clocks, and read the constraints again once the wires are
# estimated, since the port budgets count from the clock arrivals over them.
set ::clock_tree_built 1
read_layout $layout_file
read_constraints
# The routed layout takes sign-off's extraction for each corner from SPEF_DIR, or the recovery
# stage's own for both.
if {$stage eq "route"} {
  if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    set spef_files [dict create slow $::env(SPEF_DIR)/SS.spef fast $::env(SPEF_DIR)/FF.spef]
  } else {
    set spef_files [dict create slow $::env(BUILD_DIR)/route.spef fast $::env(BUILD_DIR)/route.spef]
  }
  dict for {corner path} $spef_files {
    if {![file isfile $path] || [file size $path] == 0} {
      fail "missing or empty parasitics $path"
    }
    read_spef -corner $corner $path
  }
}
foreach step {first second} {
  set_propagated_clock [all_clocks]
  if {$stage eq "route"} {
  } elseif {$stage eq "global_route"} {
    estimate_parasitics -global_routing
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  if {$step eq "first"} {
    read_constraints
  }
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# worst path from one port, or fail
proc port_slack {port delay corner} {
  set path [lindex [find_timing_paths -from $port -path_delay $delay -corner $corner -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no $delay path from [get_full_name $port] at the $corner corner"
  }
  set slack [get_property $path slack]
  if {$slack eq "INF"} {
    fail "untimed $delay path from [get_full_name $port] at the $corner corner"
  }
  return [list $slack [get_full_name [get_property $path endpoint]]]
}

set ports [get_ports -quiet {acc0_* acc1_*} -filter "direction == input"]
if {[llength $ports] == 0} {
  fail "no access lane inputs in $layout_file"
}

# Write each input's setup slack at the slow corner, hold slack at both corners, and its window,
# the setup slack plus the hold slack at the fast corner.
set channel [open $::env(WINDOWS_FILE) w]
puts $channel "port\tsetup_slow_ps\thold_fast_ps\thold_slow_ps\twindow_ps\tsetup_endpoint\thold_endpoint"
set windows {}
foreach port $ports {
  lassign [port_slack $port max slow] setup setup_end
  lassign [port_slack $port min fast] hold_fast hold_end
  lassign [port_slack $port min slow] hold_slow
  set window [expr {$setup + $hold_fast}]
  lappend windows $window
  puts $channel [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" [get_full_name $port] $setup $hold_fast $hold_slow $window \
    $setup_end $hold_end]
}
close $channel

set windows [lsort -real $windows]
set count [llength $windows]
set middle [expr {$count / 2}]
set median [lindex $windows $middle]
if {$count % 2 == 0} {
  set median [expr {([lindex $windows [expr {$middle - 1}]] + $median) / 2.0}]
}
puts [format "lane_windows: %s, %d lane inputs, window %.1f to %.1f ps, median %.1f ps, written to %s" $stage $count \
  [lindex $windows 0] [lindex $windows end] $median $::env(WINDOWS_FILE)]

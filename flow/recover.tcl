# Demotion engine power and area recovery

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage routed
read_rvt_views
read_spef $build_dir/routed.spef
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

# Thresholds at 800 ps. An endpoint that was below either margin already must not get worse.
# Hold keeps the +5 ps goal at both corners with 4 ps in hand for sign-off's own extraction,
# which read hold up to 3.3 ps below this stage on the copy path's register-to-register paths of
# the layouts of release 5.0, and 0.3 to 1.6 ps below it at releases 2.0 to 4.0.
set hold_margin 9.0

# Setup keeps the +10 ps goal at the slow corner with 10 ps in hand for sign-off's extraction,
# which read setup 10.4 ps apart from this stage's at release 2.0.
set setup_margin 20.0

# An RVT cell is about 30% slower than its LVT twin at SS, so a swap costs a path about 30% of the
# delay of the cells that it swaps. That delay scales with the period on the paths near the threshold,
# so the threshold keeps release 2.0's share of the period, 100 ps of 893 ps: 90 ps at 800 ps, and
# 100 ps on the derivative, which stays at 893 ps.
set rvt_slack [expr {round(100.0 * [get_property [get_clocks clk] period] / 893.0)}]

# Judge slew 5% inside the cells' limit of 320 ps. Judged at the limit itself, a first run passed
# two pins that sign-off then failed at 0.3227 and 0.3215 ns, on nets of RVT cells.
set slew_limit 320.0
set_max_transition [expr {0.95 * $slew_limit}] [current_design]

# Endpoints below a limit at one corner, by name, with their slacks and pins.
proc endpoints_below {delay corner limit} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 0]} {
      dict set endpoints $name [list $slack $pin]
    }
  }
  return $endpoints
}

# The checks that every change is held to: hold at both corners and setup at the slow one.
set checks [list [list min fast $hold_margin] [list min slow $hold_margin] [list max slow $setup_margin]]
proc note_limits {} {
  global checks limits extraction_spread
  set limits {}
  foreach check $checks {
    lassign $check delay corner margin
    dict set limits $check [endpoints_below $delay $corner [expr {$margin + $extraction_spread}]]
  }
}

# Endpoints that fall below their margin, or below their slack before where that was lower. An
# endpoint that stood below its margin, or within the extraction's own spread above it, may move
# by that spread once the layout is extracted again.
set extraction_spread 0.0
proc failing_endpoints {} {
  global checks limits extraction_spread
  set failing {}
  foreach check $checks {
    lassign $check delay corner margin
    dict for {name endpoint} [endpoints_below $delay $corner $margin] {
      lassign $endpoint slack pin
      set limit $margin
      set allowed 0.01
      if {[dict exists $limits $check $name]} {
        set limit [expr {min($margin, [lindex [dict get $limits $check $name] 0])}]
        set allowed [expr {max($allowed, $extraction_spread)}]
      }
      if {$slack < $limit - $allowed} {
        dict set failing $name [list $delay $corner $pin $slack $limit]
      }
    }
  }
  return $failing
}

proc is_macro_cell {cell} {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

# Nets with a cell pin that breaks a slew, capacitance or fanout limit, where it did not at the start
# or now breaks it further. The design's slew limit reaches ports and macro pins as well, which the
# Liberty does not bound and sign-off does not judge, so those are left out.
proc limit_violations {} {
  global build_dir limit_pins
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/recover.limits.txt
  set channel [open $build_dir/recover.limits.txt]
  set nets {}
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+(\S+) \(VIOLATED\)$} $line -> name slack]} continue
    if {[info exists limit_pins] && [dict exists $limit_pins $name] \
      && $slack >= [dict get $limit_pins $name] - 0.1} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [is_macro_cell [get_cells -of_objects $pin]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "recover: no net on $name, which breaks a limit"
    }
    dict lappend nets [get_full_name $net] [list $name $slack]
  }
  close $channel
  return $nets
}

proc timing_summary {} {
  return [format "setup worst %.1f ps (slow), hold worst %.1f ps (fast), %.1f ps (slow)" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

proc sta_name {object} {
  return [string map {\\ {}} [$object getName]]
}

set report [open $build_dir/recover.txt w]
proc note {line} {
  global report
  puts "recover: $line"
  puts $report $line
  flush $report
}
note "start: [timing_summary]"
note_limits
set limit_pins {}
dict for {net pins} [limit_violations] {
  foreach pin $pins {
    dict set limit_pins {*}$pin
  }
}
note "start: [dict size $limit_pins] pins break a slew, capacitance or fanout limit"

# Find the constraints' reference register before any swap. Asked again after the swap, the mean
# arrival would name another register than the one that the port delays count from.
set reference_pin [lindex [at_mean_arrival clk] end]

# RVT swap
# Candidates are LVT cells with an RVT twin whose every pin keeps the threshold of setup slack, outside
# the clock network and the spare cells. SLVT cells keep their threshold. The twin has the same
# footprint and pins, so no wire changes.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} continue
  set worst ""
  set clock 0
  foreach pin [get_pins -of_objects [get_cells [sta_name $inst]]] {
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      set clock 1
      break
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$clock || $worst eq "" || $worst <= $rvt_slack} continue
  lappend candidates [list $inst $master $twin]
}
set swapped {}
foreach candidate $candidates {
  lassign $candidate inst master twin
  $inst swapMaster $twin
  dict set swapped [sta_name $inst] [list $inst $master]
}
note "RVT: [llength $candidates] cells above $rvt_slack ps of setup slack swapped, [timing_summary]"

# Take back the swapped cells on the worst path of each endpoint below its limit, and the other loads
# of that path's nets, round by round. An RVT load changes the delay and slew of the net that it
# loads, so it moves a path that it is not on.
# An RVT register's clock pin loads its leaf net otherwise, so where the path holds no swapped cell
# the registers on the clock paths of its ends go back, and where a round takes back none at all, the
# whole fan-in cone of those endpoints. The cells on a net that now breaks a limit go back too, with
# those on its driver's input nets, since an RVT cell drives more weakly, its slew carries on, and
# RVT registers on a leaf net slow the clock edge of a register that drives the net. Where none of
# those was swapped, the net's whole fan-in cone goes back.
proc take_back {names} {
  global swapped
  set count 0
  foreach name $names {
    if {[dict exists $swapped $name]} {
      lassign [dict get $swapped $name] inst master
      $inst swapMaster $master
      dict unset swapped $name
      incr count
    }
  }
  return $count
}
proc limit_neighbours {net} {
  set pins [get_pins -of_objects [get_nets $net]]
  set cells [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]
  foreach driver [get_pins -quiet $pins -filter "direction == output"] {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input]] {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return $cells
}
# A port's delays count from the register that the constraints took as the mean arrival, so the
# clock side of a port's path is that register's clock path. RVT registers on any net of a clock
# path load the buffer that drives it, so they move every path that starts or ends there.
proc clock_path_nets {clock_pin} {
  set nets {}
  set pin $clock_pin
  for {set level 0} {$level < 40} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    lappend nets $net
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set pin ""
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set pin $input
        break
      }
    }
    if {$pin eq ""} break
  }
  return $nets
}
proc leaf_neighbours {path} {
  global reference_pin
  set cells {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property $pin is_port]} {
      set clock_pins $reference_pin
    } else {
      set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    }
    foreach clock_pin $clock_pins {
      foreach net [clock_path_nets $clock_pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          lappend cells [get_full_name [get_cells -of_objects $load]]
        }
      }
    }
  }
  return $cells
}
for {set round 1} {$round <= 40} {incr round} {
  set failing [failing_endpoints]
  set violations [limit_violations]
  if {![dict size $failing] && ![dict size $violations]} break
  set taken 0
  dict for {net pins} $violations {
    set count [take_back [limit_neighbours $net]]
    if {!$count} {
      set count [take_back [lmap cell [get_fanin -to [get_pins [lindex $pins 0 0]] -flat -only_cells] {get_full_name $cell}]]
    }
    incr taken $count
  }
  dict for {name check} $failing {
    lassign $check delay corner pin
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
    if {$path eq ""} continue
    set cells {}
    foreach point [get_property $path points] {
      set point_pin [$point pin]
      if {![get_property $point_pin is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $point_pin]]
      }
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $point_pin] -filter "direction == input"] {
        lappend cells [get_full_name [get_cells -of_objects $load]]
      }
    }
    set count [take_back $cells]
    if {!$count} {
      set count [take_back [leaf_neighbours $path]]
    }
    incr taken $count
  }
  if {!$taken} {
    dict for {name check} $failing {
      incr taken [take_back [lmap cell [get_fanin -to [lindex $check 2] -flat -only_cells] {get_full_name $cell}]]
    }
  }
  note "RVT round $round: [dict size $failing] endpoints below their limit, [dict size $violations] nets over a limit,\
    $taken cells taken back"
  if {!$taken} {
    # keep the worst failing path, clock included, for the diagnosis
    dict for {name check} $failing {
      lassign $check delay corner pin
      report_checks -to $pin -path_delay $delay -corner $corner -format full_clock_expanded -digits 3 \
        > $build_dir/recover.failing.txt
      break
    }
    set names [dict keys $violations]
    dict for {name check} $failing {
      lassign $check delay corner - slack limit
      lappend names [format "%s %s %s %.2f ps against %.2f" $name $delay $corner $slack $limit]
    }
    error "recover: no RVT cell left to take back for [dict size $failing] endpoints and [dict size $violations] nets\
      ([join $names {, }])"
  }
}
if {[dict size [failing_endpoints]] || [dict size [limit_violations]]} {
  error "recover: endpoints below their limit or nets over a limit after taking RVT cells back"
}
note "RVT: [dict size $swapped] cells stay RVT, [timing_summary]"

# Hold cells
# A hold cell is a buffer or delay cell that hold repair put in (named hold*). Each is judged by the
# worst hold path through it at each corner: its delay on that path must come out of the slack
# above the margin. Removals that feed one endpoint add up, so a batch takes a cell only while
# the sum of the delays taken out ahead of each endpoint stays within the least such slack.
proc hold_cell_figures {inst} {
  set name [sta_name $inst]
  set output [get_pins $name/Y]
  set figures {}
  foreach corner {fast slow} {
    set path [lindex [find_timing_paths -through $output -path_delay min -corner $corner] 0]
    if {$path eq ""} {
      return {}
    }
    set slack [get_property $path slack]
    set input_arrival ""
    set output_arrival ""
    foreach point [get_property $path points] {
      set pin_name [get_full_name [$point pin]]
      if {$pin_name eq "$name/A"} {
        set input_arrival [$point arrival]
      } elseif {$pin_name eq "$name/Y"} {
        set output_arrival [$point arrival]
      }
    }
    if {$slack eq "INF" || $input_arrival eq "" || $output_arrival eq ""} {
      return {}
    }
    dict set figures $corner [list $slack [sta::time_sta_ui [expr {$output_arrival - $input_arrival}]]]
  }
  dict set figures ends [lmap pin [get_fanout -from $output -endpoints_only -flat] {get_full_name $pin}]
  return $figures
}

proc hold_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || [$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input isDoNotTouch] || [$output isDoNotTouch]} continue
    if {[llength [$input getBTerms]] && [llength [$output getBTerms]]} continue
    lappend cells $inst
  }
  return $cells
}

# Choose a batch, smallest fast-corner delay first, so that the most cells go.
proc choose_batch {kept} {
  global hold_margin
  set figures {}
  foreach inst [hold_cells] {
    if {[dict exists $kept [sta_name $inst]]} continue
    set cell [hold_cell_figures $inst]
    if {![llength $cell]} continue
    lassign [dict get $cell fast] fast_slack fast_delay
    lassign [dict get $cell slow] slow_slack slow_delay
    if {$fast_slack - $fast_delay < $hold_margin || $slow_slack - $slow_delay < $hold_margin} continue
    lappend figures [list $inst $fast_delay $cell]
  }
  # For each endpoint and corner: the delay taken out ahead of it so far, and the least slack of
  # the cells that it was taken from.
  set taken {}
  set batch {}
  foreach entry [lsort -real -index 1 $figures] {
    lassign $entry inst - cell
    set sums {}
    foreach corner {fast slow} {
      lassign [dict get $cell $corner] slack delay
      foreach end [dict get $cell ends] {
        set sum $delay
        set least $slack
        if {[dict exists $taken $corner $end]} {
          lassign [dict get $taken $corner $end] before before_least
          set sum [expr {$sum + $before}]
          set least [expr {min($least, $before_least)}]
        }
        if {$sum > $least - $hold_margin} {
          set sums ""
          break
        }
        dict set sums $corner $end [list $sum $least]
      }
      if {$sums eq ""} break
    }
    if {$sums eq ""} continue
    dict for {corner ends} $sums {
      dict for {end figures} $ends {
        dict set taken $corner $end $figures
      }
    }
    set nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
    lappend batch [list [sta_name $inst] [dict get $cell ends] [lmap net $nets {$net getName}]]
  }
  return $batch
}

# Take a batch out, route the joined nets again and extract. The trial is undone, wires and all,
# when an endpoint falls below its limit or a net breaks a limit, and the cells that feed such
# endpoints or were on such nets stay.
proc remove_batch {batch} {
  global block build_dir bottom_layer top_layer slew_limit
  trial_open
  global_route -start_incremental
  set names {}
  set nets {}
  foreach entry $batch {
    lassign $entry name - cell_nets
    lappend names $name
    lappend nets {*}$cell_nets
  }
  remove_buffers [get_cells $names]
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/recover.congestion.rpt
  detailed_route -output_drc $build_dir/recover.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  # Keep the constraints read before the batches. Read again, they take the register nearest the
  # mean arrival anew, and a new pick moved every lane input by about 2 ps, whatever the batch held.
  extract_for_timing recover
  return [list [failing_endpoints] [limit_violations]]
}

# Judge the batches against limits noted on an extraction of this layout. Against the routing
# stage's, re-extraction moved endpoints that no batch touched by up to 0.13 ps, and between
# batches by up to 0.25 ps, so those below their margin or within 0.5 ps above it may move by
# 0.5 ps. Held to the margin itself, one setup endpoint 0.2 ps above it, which no batch touched,
# failed every trial and stopped the removal with 2,910 hold cells left.
extract_for_timing recover
read_constraints
set_propagated_clock [all_clocks]
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
set extraction_spread 0.5
note_limits

set kept {}
set removed 0
for {set batch_number 1} {$batch_number <= 12} {incr batch_number} {
  set batch [choose_batch $kept]
  if {![llength $batch]} break
  while {[llength $batch]} {
    lassign [remove_batch $batch] failing violations
    if {![dict size $failing] && ![dict size $violations]} {
      trial_close 1
      break
    }

    # A net can break a limit through the slew on its driver's inputs, so those nets count too.
    set limit_nets {}
    dict for {net pins} $violations {
      dict set limit_nets $net 1
      foreach driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
          foreach input_net [get_nets -quiet -of_objects $input] {
            dict set limit_nets [get_full_name $input_net] 1
          }
        }
      }
    }
    trial_close 0
    set rest {}
    set named 0
    foreach entry $batch {
      lassign $entry name ends nets
      set stays 0
      foreach end $ends {
        if {[dict exists $failing $end]} {
          set stays 1
        }
      }
      foreach net $nets {
        if {[dict exists $limit_nets [string map {\\ {}} $net]]} {
          set stays 1
        }
      }
      if {$stays} {
        dict set kept $name 1
        incr named
      } else {
        lappend rest $entry
      }
    }

    # Where no cell of the batch can be named as the cause, try its first half and leave the other
    # half to a later batch, since the rerouted wires of any part can move a path nearby. A part of
    # fewer than 32 cells stays, since halving it further took many routed trials for a few cells.
    if {!$named} {
      if {[llength $batch] < 32} {
        foreach entry $batch {
          dict set kept [lindex $entry 0] 1
        }
        set named [llength $batch]
        set rest {}
      } else {
        set rest [lrange $batch 0 [expr {[llength $batch] / 2 - 1}]]
      }
    }
    set examples {}
    foreach name [lrange [dict keys $failing] 0 2] {
      lassign [dict get $failing $name] delay corner - slack limit
      lappend examples [format "%s %s %s %.2f ps against %.2f" $name $delay $corner $slack $limit]
    }
    note "hold batch $batch_number: [dict size $failing] endpoints below their limit ([join $examples {, }]),\
      [dict size $violations] nets over a limit ([join [dict keys $violations] {, }]), $named of [llength $batch] cells kept,\
      [llength $rest] tried again"
    set batch $rest
  }
  # A batch that took nothing out has added its cells to those kept, so the next batch leaves them
  # out. Stopping there left 2,910 hold cells behind a part of 27 that only moved a path nearby.
  incr removed [llength $batch]
  note "hold batch $batch_number: [llength $batch] cells out, $removed in all, [timing_summary]"
}
note "hold cells: $removed taken out, [llength [hold_cells]] left, [dict size $kept] kept for their endpoints"

# Repair antennas that the new wires broke, and route the repairs.
if {[check_antennas -report_file $build_dir/recover.antenna.rpt] > 0} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $build_dir/recover.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  check_antennas -report_file $build_dir/recover.antenna.rpt
}

# fill the rows in the three thresholds and reconnect the supplies
filler_placement [concat {*}[lmap vt {L SL R} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt}]]
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches.
write_stage route
close $report

# Lift the design's slew limit again, so that the report judges by the cells' own limits as the
# stages before do.
extract_for_timing route
read_constraints
set_propagated_clock [all_clocks]
set_max_transition 1e6 [current_design]
report_clock_skew
report_stage_timing route

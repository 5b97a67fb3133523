# Setup slack by endpoint class

set analysis_name endpoint_classes

proc fail {message} {
  puts "$::analysis_name: FAIL $message"
  exit 1
}

# Take the layout of one stage from BUILD_DIR and write the tables to CLASSES_DIR.
foreach name {BUILD_DIR LAYOUT_STAGE CLASSES_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set stage $::env(LAYOUT_STAGE)
if {$stage ni {place cts global_route routed route}} {
  fail "LAYOUT_STAGE must be place, cts, global_route, routed or route, not $stage"
}
set layout_file $::env(BUILD_DIR)/$stage.odb
if {![file isfile $layout_file] || [file size $layout_file] == 0} {
  fail "missing or empty layout $layout_file"
}

# A routed layout is timed on extracted wires: SPEF_DIR gives one file for each corner, as
# sign-off extracts them (SS.spef, FF.spef), or else both corners take the stage's own.
if {$stage in {routed route}} {
  if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    set spef_files [dict create slow $::env(SPEF_DIR)/SS.spef fast $::env(SPEF_DIR)/FF.spef]
  } else {
    set spef_files [dict create slow $::env(BUILD_DIR)/$stage.spef fast $::env(BUILD_DIR)/$stage.spef]
  }
  dict for {corner path} $spef_files {
    if {![file isfile $path] || [file size $path] == 0} {
      fail "missing or empty parasitics $path"
    }
  }
}
set bank_count [expr {[info exists ::env(BANKS)] ? $::env(BANKS) : 32}]

# SLVT_PATHS=1 swaps the cells of every global-route path under SLVT_SLACK_PS to SLVT afterwards.
set slvt_paths [expr {[info exists ::env(SLVT_PATHS)] && $::env(SLVT_PATHS) eq "1"}]
set slvt_slack [expr {[info exists ::env(SLVT_SLACK_PS)] ? $::env(SLVT_SLACK_PS) : 10.0}]
if {$slvt_paths && $stage ne "global_route"} {
  fail "the SLVT swap runs on the global-route layout only"
}

# Cap the flow setup's thread count, since these runs share the machine with builds.
set analysis_threads [expr {[info exists ::env(ANALYSIS_THREADS)] ? $::env(ANALYSIS_THREADS) : 4}]
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set_thread_count [expr {min($analysis_threads, 4)}]
set classes_dir $::env(CLASSES_DIR)
file mkdir $classes_dir

# CONSTRAINTS_DIR times the layout against another copy of the constraints, such as one at
# another period.
if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
  set constraints_dir [file normalize $::env(CONSTRAINTS_DIR)]
  if {![file isfile $constraints_dir/${design}_func.sdc]} {
    fail "no ${design}_func.sdc in $constraints_dir"
  }
  proc read_constraints {} {
    global constraints_dir platform design
    set ::scan_enable_free 1
    read_sdc $constraints_dir/${design}_func.sdc
    source $platform/setRC.tcl
  }
}

# Estimate the wires as the layout's stage does: placement for the placed layout, whose clocks
# are still ideal, and for the clock tree; global routes after routing.
proc estimate_wires {} {
  global stage spef_files
  if {$stage in {routed route}} {
    if {![info exists ::spef_read]} {
      dict for {corner path} $spef_files {
        read_spef -corner $corner $path
      }
      set ::spef_read 1
    }
  } elseif {$stage eq "global_route"} {
    estimate_parasitics -global_routing
  } else {
    if {$stage eq "cts"} {
      set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
  }
}

# Read the layout, then the constraints again once the wires are estimated, since the port
# budgets count from the clock arrivals over them. The derates are those of the constraints and
# of sign-off (5% on cells and nets). They are set again here so that no stage times without
# them, and the macros keep their own 10%, since a lib-cell derate holds over a global one.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_layout $layout_file
read_constraints
foreach step {first second} {
  if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
  }
  estimate_wires
  if {$step eq "first"} {
    read_constraints
  }
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set period [get_property [get_clocks clk] period]
puts [format "%s: read %s, %d cells, clk at %.0f ps, %s clocks, worst setup %.1f ps (slow), worst hold %.1f ps (fast)" \
  $analysis_name $layout_file [llength [get_cells *]] $period [expr {$stage eq "place" ? "ideal" : "propagated"}] \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

source [file join [file dirname [file normalize [info script]]] endpoint_kind.tcl]

# register unit by instance path
proc register_unit {name} {
  if {[regexp {^u_banks\.g_bank\[(\d+)\]\.u_bank\.u_rmw\.(write_data|response_flags)\[} $name -> bank]} {
    return [format "merge, bank %02d" $bank]
  }
  if {[regexp {^u_banks\.g_hand\[(\d)\]\.u_hand\.} $name -> hand]} {
    return "sweep hand $hand"
  }
  if {[regexp {^u_banks\.g_hand\[(\d)\]\.u_queue\.} $name -> hand]} {
    return "victim queue $hand"
  }
  foreach {pattern unit} {
    u_ingress.u_filter.*   "recent-frame filter"
    u_ingress.*            "access ingress"
    u_banks.g_bank*        "bank pipeline, other"
    u_banks.u_scheduler.*  "bank scheduler"
    u_banks.*              "sweep control"
    u_copy.u_control.*     "copy control"
    u_copy.u_read.*        "read engine"
    u_copy.u_staging.*     "staging buffer"
    u_copy.u_write.*       "write engine"
    u_copy.u_dirty.*       "dirty tracker"
    u_copy.u_commit.*      "commit unit"
    u_registers.*          "registers"
    u_*reset_sync.*        "reset synchronizers"
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return "other registers"
}

# port interface by name
proc port_interface {name} {
  foreach {pattern interface} {
    acc*    "north access lanes"
    rd_*    "west AXI read"
    wr_*    "east AXI write"
    remap_* "south remap"
    apb_p*  "APB and irq"
    irq     "APB and irq"
    scan_*  "scan ports"
  } {
    if {[string match $pattern $name]} {
      return $interface
    }
  }
  return "other ports"
}

# SRAM inputs by macro kind
proc macro_kind {cell} {
  set master [get_property $cell ref_name]
  return [dict get {fakeram_256x64 "state SRAMs" fakeregfile_64x64 "staging SRAMs" fakeregfile_128x64 "dirty SRAM"} $master]
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# class of an endpoint
proc endpoint_class {pin} {
  set kind [endpoint_kind $pin]
  set name [plain_name $pin]
  switch $kind {
    "flop D" {
      return "D: [register_unit [string range $name 0 [expr {[string last / $name] - 1}]]]"
    }
    "output port" {
      return "out: [port_interface $name]"
    }
    "SRAM input" {
      return "SRAM input: [macro_kind [get_cells -of_objects $pin]]"
    }
    default {
      return $kind
    }
  }
}

set endpoints [sta::endpoints]
if {![llength $endpoints]} {
  fail "no timing endpoints"
}
set endpoint_classes [dict create]
foreach pin $endpoints {
  dict lappend endpoint_classes [endpoint_class $pin] $pin
}
set input_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk apb_clk}} continue
  dict lappend endpoint_classes "in: [port_interface $name]" $port
  lappend input_ports $port
}
puts "$analysis_name: [llength $endpoints] endpoints and [llength $input_ports] input ports in\
  [dict size $endpoint_classes] classes"

# classes that must hold timed endpoints, in table order
set required {}
foreach unit {"access ingress" "recent-frame filter" "bank scheduler" "sweep control"} {
  lappend required "D: $unit"
}
for {set hand 0} {$hand < 4} {incr hand} {
  lappend required "D: sweep hand $hand"
}
for {set hand 0} {$hand < 4} {incr hand} {
  lappend required "D: victim queue $hand"
}
lappend required "D: bank pipeline, other"
for {set bank 0} {$bank < $bank_count} {incr bank} {
  lappend required [format "D: merge, bank %02d" $bank]
}
foreach unit {"copy control" "read engine" "staging buffer" "write engine" "dirty tracker" "commit unit" "registers"} {
  lappend required "D: $unit"
}
lappend required "clock gate enable" "SRAM clock gate enable"
foreach kind {"state SRAMs" "staging SRAMs" "dirty SRAM"} {
  lappend required "SRAM input: $kind"
}
foreach interface {"north access lanes" "west AXI read" "east AXI write" "south remap" "APB and irq"} {
  lappend required "in: $interface" "out: $interface"
}
foreach class $required {
  if {![dict exists $endpoint_classes $class]} {
    fail "no endpoints of class $class"
  }
}
set order [concat $required [lsort [lmap class [dict keys $endpoint_classes] \
  {expr {$class in $required ? [continue] : $class}}]]]

# setup slack, INF where no constrained path ends or starts
proc setup_slack {object} {
  return [get_property $object slack_max]
}

# count a class's endpoints by slack, with its worst
proc class_row {class objects} {
  set timed 0
  set counts {0 0 0 0}
  set worst INF
  set worst_object ""
  foreach object $objects {
    set slack [setup_slack $object]
    if {$slack eq "INF"} continue
    incr timed
    set index 0
    foreach limit {0 10 50 100} {
      if {$slack < $limit} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
      incr index
    }
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
      set worst_object $object
    }
  }
  return [list $class [llength $objects] $timed {*}$counts $worst $worst_object]
}

proc write_tables {suffix} {
  global endpoint_classes order required classes_dir stage analysis_name period
  set rows {}
  set merge_pins {}
  set register_pins {}
  foreach class $order {
    set objects [dict get $endpoint_classes $class]
    set row [class_row $class $objects]
    if {$class in $required && [lindex $row 2] == 0} {
      fail "no timed endpoints of class $class"
    }
    lappend rows $row
    if {[string match "D: merge, bank*" $class]} {
      lappend merge_pins {*}$objects
    }
    if {[string match "D: *" $class]} {
      lappend register_pins {*}$objects
    }
  }
  lappend rows [class_row "D: merge, all banks" $merge_pins] [class_row "D: all flops" $register_pins]

  set path [file join $classes_dir classes_$stage$suffix.txt]
  set channel [open $path w]
  puts $channel [format "Setup slack by endpoint class, %s stage, clk at %.0f ps, slow corner" $stage $period]
  puts $channel [format "%-34s %9s %7s %7s %8s %8s %8s %9s" class endpoints timed "<0" "<+10" "<+50" "<+100" "worst ps"]
  foreach row $rows {
    lassign $row class count timed under_0 under_10 under_50 under_100 worst
    puts $channel [format "%-34s %9d %7d %7d %8d %8d %8d %9s" $class $count $timed $under_0 $under_10 $under_50 $under_100 \
      [expr {$worst eq "INF" ? "-" : [format %.1f $worst]}]]
  }
  close $channel
  puts "$analysis_name: wrote $path"
  return $rows
}

# Hold slack by class, the worst of both corners, with the endpoints under the goal of +5 ps
# and under the routing stage's margin of +10 ps.
proc write_hold_tables {suffix} {
  global endpoint_classes order classes_dir stage analysis_name period
  set path [file join $classes_dir classes_${stage}_hold$suffix.txt]
  set channel [open $path w]
  puts $channel [format "Hold slack by endpoint class, %s stage, clk at %.0f ps, worst of the slow and fast corners" \
    $stage $period]
  puts $channel [format "%-34s %9s %7s %7s %8s %8s %9s" class endpoints timed "<0" "<+5" "<+10" "worst ps"]
  set register_pins {}
  set rows {}
  foreach class $order {
    lappend rows [list $class [dict get $endpoint_classes $class]]
    if {[string match "D: *" $class]} {
      lappend register_pins {*}[dict get $endpoint_classes $class]
    }
  }
  lappend rows [list "D: all flops" $register_pins]
  foreach row $rows {
    lassign $row class objects
    set timed 0
    set counts {0 0 0}
    set worst INF
    foreach object $objects {
      set slack [get_property $object slack_min]
      if {$slack eq "INF"} continue
      incr timed
      set index 0
      foreach limit {0 5 10} {
        if {$slack < $limit} {
          lset counts $index [expr {[lindex $counts $index] + 1}]
        }
        incr index
      }
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $channel [format "%-34s %9d %7d %7d %8d %8d %9s" $class [llength $objects] $timed {*}$counts \
      [expr {$worst eq "INF" ? "-" : [format %.1f $worst]}]]
  }
  close $channel
  puts "$analysis_name: wrote $path"
}

# Late clock arrival at the register or macro that launches from a pin, or 0 at a port, whose
# input delay counts from the mean arrival.
proc launch_clock_arrival {pin} {
  if {[get_property $pin is_port]} {
    return 0.0
  }
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  }
  if {[llength $clock_pin] != 1} {
    fail "no single clock pin on [plain_name $cell], which launches a path"
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  return [expr {$arrival eq "INF" || $arrival eq "-INF" ? 0.0 : $arrival}]
}

# Read a path point by point: cell arcs and wires, with the launch and capture clocks.
proc path_summary {path_end} {
  set points [get_property $path_end points]
  set previous ""
  set cell_delay 0.0
  set wire_delay 0.0
  set levels 0
  set first_arrival [expr {[[lindex $points 0] arrival] * 1e12}]
  set launch_latency [launch_clock_arrival [[lindex $points 0] pin]]
  foreach point $points {
    set pin [$point pin]
    set arrival [expr {[$point arrival] * 1e12}]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      set same_cell [expr {![get_property $pin is_port] && ![get_property $previous_pin is_port] && \
        [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous_pin]]}]
      if {$same_cell} {
        set cell_delay [expr {$cell_delay + $delay}]
        incr levels
      } else {
        set wire_delay [expr {$wire_delay + $delay}]
      }
    }
    set previous [list $pin $arrival]
  }
  set capture_latency [expr {[$path_end target_clk_delay] * 1e12}]
  set margin [expr {[$path_end margin] * 1e12}]
  set crpr [expr {[$path_end check_crpr] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set uncertainty [expr {[$path_end target_clk_arrival] * 1e12 + $crpr - $margin - $required}]
  set start [[lindex $points 0] pin]

  # A port's input delay counts from the mean arrival, which the first arrival holds.
  set launch [expr {$first_arrival - $launch_latency}]
  set skew [expr {$capture_latency - $launch_latency}]
  if {[get_property $start is_port]} {
    set launch_latency -
    set skew -
  }
  return [list [plain_name $start] [plain_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] $levels \
    $launch $cell_delay $wire_delay $launch_latency $capture_latency $skew $crpr $margin $uncertainty]
}

# Read the worst path of each class, and write the paths in full.
proc write_paths {rows suffix} {
  global classes_dir stage analysis_name
  set summary [open [file join $classes_dir paths_$stage$suffix.tsv] w]
  puts $summary [join {class startpoint endpoint slack_ps levels launch_ps cell_ps wire_ps launch_clock_ps \
    capture_clock_ps skew_ps crpr_ps setup_or_output_delay_ps uncertainty_ps} "\t"]
  set report [file join $classes_dir paths_$stage$suffix.txt]
  close [open $report w]
  foreach row $rows {
    set class [lindex $row 0]
    set object [lindex $row end]
    if {$object eq ""} continue
    if {[get_property $object is_port] && [get_property $object direction] eq "input"} {
      set path_end [lindex [find_timing_paths -from $object -path_delay max -corner slow] 0]
    } else {
      set path_end [lindex [find_timing_paths -to $object -path_delay max -corner slow] 0]
    }
    if {$path_end eq "" && $class in $::required} {
      fail "no path for the worst endpoint of class $class"
    }

    # A pin that only a loop cut makes an endpoint, such as a full adder's CON, has no path of its own.
    if {$path_end eq ""} {
      puts $summary [join [list $class [plain_name $object] - no path ends here] "\t"]
      continue
    }
    set values [path_summary $path_end]
    puts $summary [join [concat [list $class] [lrange $values 0 1] \
      [lmap value [lrange $values 2 end] {expr {$value eq "-" ? "-" : [format %.1f $value]}}]] "\t"]
    set channel [open $report a]
    puts $channel "\n== $class"
    close $channel
    report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      [expr {[get_property $object is_port] && [get_property $object direction] eq "input" ? "-from" : "-to"}] $object \
      >> $report
  }
  close $summary
  puts "$analysis_name: wrote the worst path of each class to $report"
}

set rows [write_tables ""]
write_paths $rows ""
if {$stage ne "place"} {
  write_hold_tables ""
}
foreach row $rows {
  lassign $row class count timed under_0 under_10 under_50 under_100 worst
  if {$class in {"D: merge, all banks" "clock gate enable" "SRAM clock gate enable"} || [string match "in:*" $class] || \
      [string match "out:*" $class] || [string match "SRAM input:*" $class]} {
    puts [format "%s: %-30s %5d under 0, %5d under +10, worst %s ps" $analysis_name $class $under_0 $under_10 \
      [expr {$worst eq "INF" ? "-" : [format %.1f $worst]}]]
  }
}

# Count standard cells by threshold, without taps, fill and decap, as the targets count them.
proc threshold_counts {} {
  set counts [dict create LVT 0 SLVT 0 RVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    foreach {suffix threshold} {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} {
      if {[string match *$suffix $master]} {
        dict incr counts $threshold
        break
      }
    }
  }
  return $counts
}

if {!$slvt_paths} {
  exit 0
}

# Count the endpoints that miss hold, which faster cells on short paths can add to.
proc hold_misses {} {
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < 0} {
      incr count
    }
  }
  return $count
}
set hold_before [hold_misses]

# Swap every standard cell on a path under the limit to its SLVT twin, round by round, since a
# swapped path can leave another path to the same endpoint below the limit.
set before [threshold_counts]
set swapped [dict create]
for {set round 1} {$round <= 10} {incr round} {
  set path_ends [find_timing_paths -path_delay max -corner slow -slack_max $slvt_slack -group_path_count 100000 \
    -endpoint_path_count 1]
  set count 0
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [$point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $swapped $name]} continue
      set master [get_property $cell ref_name]

      # Clock gates stay, since a faster gate moves the clock of every register behind it.
      if {[string match ICG* $master] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
      if {[get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq ""} {
        fail "the SLVT libraries have no ${base}_ASAP7_75t_SL"
      }
      replace_cell $cell ${base}_ASAP7_75t_SL
      dict set swapped $name $master
      incr count
    }
  }
  puts [format "%s: SLVT round %d, %d paths under %.0f ps, %d cells swapped, worst %.1f ps" $analysis_name $round \
    [llength $path_ends] $slvt_slack $count [worst_slack -max -corner slow]]
  if {!$count} break
}
set after [threshold_counts]
set cells [tcl::mathop::+ {*}[dict values $after]]
set channel [open [file join $classes_dir slvt_cells.tsv] w]
puts $channel [join {instance master slvt_master} "\t"]
dict for {name master} $swapped {
  regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base
  puts $channel [join [list $name $master ${base}_ASAP7_75t_SL] "\t"]
}
close $channel
set channel [open [file join $classes_dir slvt_share.txt] w]
puts $channel [format "cells swapped to SLVT on paths under %.0f ps: %d" $slvt_slack [dict size $swapped]]
puts $channel [format "SLVT cells before: %d of %d standard cells (%.2f%%)" [dict get $before SLVT] $cells \
  [expr {100.0 * [dict get $before SLVT] / $cells}]]
puts $channel [format "SLVT cells after: %d of %d standard cells (%.2f%%), LVT %d, RVT %d" [dict get $after SLVT] $cells \
  [expr {100.0 * [dict get $after SLVT] / $cells}] [dict get $after LVT] [dict get $after RVT]]
puts $channel [format "setup worst %.1f ps (slow), hold worst %.1f ps (fast) after the swap" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
puts $channel [format "endpoints missing hold (fast): %d before the swap, %d after" $hold_before [hold_misses]]
close $channel
puts [format "%s: %d cells swapped to SLVT, SLVT share %.2f%% (%d of %d standard cells)" $analysis_name \
  [dict size $swapped] [expr {100.0 * [dict get $after SLVT] / $cells}] [dict get $after SLVT] $cells]
set rows [write_tables _slvt]
write_paths $rows _slvt

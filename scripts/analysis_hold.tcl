# Hold cells of the routed layout by cause

set analysis_name analysis_hold
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir analysis_setup.tcl]
read_routed_layout
set block [ord::get_db_block]

# Take the classifying procs of the hold table's script, so that both count alike.
set channel [open [file join $script_dir hold_buffers.tcl]]
set text [read $channel]
close $channel
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[string match "proc *" [string trimleft $command]]} {
    eval $command
  }
  set command ""
}
foreach name {is_hold final_loads from_port load_class chain_class buffer_delay} {
  if {[info procs $name] eq ""} {
    fail "scripts/hold_buffers.tcl no longer defines the proc $name"
  }
}

proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Clock arrival of a cell's clock pins, early at the fast corner, or empty.
proc clock_arrival {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {![llength $pins]} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {clk wclk rclk}} {
        lappend pins $pin
      }
    }
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean early arrival at the fast corner over the rising-edge registers of a clock, without
# macros and clock gates, as the port budgets count them.
proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[is_macro_cell $cell] || [drives_clock $cell]} continue
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    fail "no register arrivals on $clock"
  }
  return [mean $arrivals]
}
set clock_means [dict create clk [register_mean clk] apb_clk [register_mean apb_clk]]
puts [format "%s: mean register arrival %.1f ps on clk, %.1f ps on apb_clk (fast, early)" $analysis_name \
  [dict get $clock_means clk] [dict get $clock_means apb_clk]]

# Name the kind of a path's start or end.
proc point_kind {pin} {
  if {[get_property $pin is_port]} {
    return "port [get_full_name $pin]"
  }
  set cell [get_cells -of_objects $pin]
  if {[is_macro_cell $cell]} {
    return "SRAM [get_full_name $cell]"
  }
  set master [get_property $cell ref_name]
  if {[string match SDF* $master]} {
    return "register [get_property $pin lib_pin_name]"
  }
  return "cell $master/[get_property $pin lib_pin_name]"
}

# Gather the hold cells, the repair's own and the port buffers that it sized to delay cells.
set hold_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[is_hold $inst] || ([regexp {^(input|output)[0-9]+$} $name] && [string match HB* $master])} {
    lappend hold_cells $inst
  }
}
if {![llength $hold_cells]} {
  puts "$analysis_name: no hold cells in route.odb"
}
set hold_names {}
foreach inst $hold_cells {
  dict set hold_names [sta_name $inst] 1
}

# Classify each cell by the loads at the end of its chain, as the hold table does, and by the
# tightest hold path through it at either corner.
set channel [open_output hold_cells.tsv]
puts $channel [join {instance master load_class macros start end start_pin end_pin hold_slack_ps launch_ps capture_ps delay_ps driver} "\t"]
foreach inst $hold_cells {
  set name [sta_name $inst]
  set loads [final_loads $inst]
  set class [chain_class $loads]
  if {[regexp {^state SRAM bank} $class]} {
    set class "state SRAM inputs"
  }
  if {[from_port $inst]} {
    set class "input port to $class"
  }
  set macros {}
  foreach load $loads {
    if {![string match *dbBTerm* $load] && [[[$load getInst] getMaster] isBlock]} {
      lappend macros [sta_name [$load getInst]]
    }
  }
  set macros [lsort -unique $macros]

  set path_end [lindex [find_timing_paths -through [get_pins $name/A] -path_delay min] 0]
  if {$path_end eq ""} {
    set start -
    set end -
    set start_name -
    set end_name -
    set slack -
    set launch -
    set capture -
  } else {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [point_kind $start_pin]
    set end [point_kind $end_pin]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    set slack [format %.2f [get_property $path_end slack]]
    set launch -
    if {![get_property $start_pin is_port]} {
      set arrival [clock_arrival [get_cells -of_objects $start_pin]]
      if {$arrival ne ""} {
        set launch [format %.2f $arrival]
      }
    }
    set capture -
    if {![get_property $end_pin is_port]} {
      set arrival [clock_arrival [get_cells -of_objects $end_pin]]
      if {$arrival ne ""} {
        set capture [format %.2f $arrival]
      }
    }
  }

  # the hold cell that drives this one, if any, to join chains
  set driver -
  set input_net [[$inst findITerm A] getNet]
  if {$input_net ne "NULL"} {
    set driving [$input_net getFirstOutput]
    if {$driving ne "NULL" && [dict exists $hold_names [sta_name [$driving getInst]]]} {
      set driver [sta_name [$driving getInst]]
    }
  }
  puts $channel [join [list $name [[$inst getMaster] getName] $class [expr {[llength $macros] ? [join $macros ,] : "-"}] \
    $start $end $start_name $end_name $slack $launch $capture [format %.2f [buffer_delay $inst]] $driver] "\t"]
}
close $channel
puts "$analysis_name: [llength $hold_cells] hold cells classified"

# Measure each SRAM's clock arrival against the registers that drive its inputs and those that
# its outputs feed, and count the hold cells in the fan-out cone of its outputs. The banks stand
# in pairs that share a channel (banks 2n and 2n+1), and a pair takes the side of the ring that
# it lies on. The staging and dirty-line macros stand in the corridor.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set edge [expr {2 * $dbu}]
set srams {}
set pair_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  if {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] - bank]} {
    set box [$inst getBBox]
    set pair [expr {$bank / 2}]
    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $pair_boxes $pair]} {
      lassign [dict get $pair_boxes $pair] x0 y0 x1 y1
      set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set pair_boxes $pair $extent
  }
}
if {![llength $srams]} {
  fail "no macros in route.odb"
}
set channel [open_output hold_srams.tsv]
puts $channel [join {macro master bank pair side clock_ps input_registers input_mean_ps output_registers output_mean_ps hold_cells_from} "\t"]
foreach inst $srams {
  set name [sta_name $inst]
  set cell [get_cells $name]
  set bank -
  set pair -
  set side corridor
  if {[regexp {g_bank\[([0-9]+)\]} $name - bank]} {
    set pair [expr {$bank / 2}]
    lassign [dict get $pair_boxes $pair] x0 y0 x1 y1
    if {$y1 >= [$core yMax] - $edge} {
      set side north
    } elseif {$y0 <= [$core yMin] + $edge} {
      set side south
    } elseif {$x0 <= [$core xMin] + $edge} {
      set side west
    } elseif {$x1 >= [$core xMax] - $edge} {
      set side east
    } else {
      set side inside
    }
  }
  set clock [clock_arrival $cell]
  if {$clock eq ""} {
    fail "no clock arrival at $name"
  }

  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {clk wclk rclk} || [get_nets -quiet -of_objects $pin] eq ""} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set input_arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set arrival [clock_arrival [get_cells -of_objects $start]]
    if {$arrival ne ""} {
      lappend input_arrivals $arrival
    }
  }
  set output_arrivals {}
  set seen {}
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $end is_port]} continue
    set end_cell [get_cells -of_objects $end]
    if {[dict exists $seen [get_full_name $end_cell]]} continue
    dict set seen [get_full_name $end_cell] 1
    set arrival [clock_arrival $end_cell]
    if {$arrival ne ""} {
      lappend output_arrivals $arrival
    }
  }
  set from 0
  foreach fanout [get_fanout -from $outputs -flat -only_cells] {
    if {[dict exists $hold_names [get_full_name $fanout]]} {
      incr from
    }
  }
  set input_mean [mean $input_arrivals]
  set output_mean [mean $output_arrivals]
  puts $channel [join [list $name [[$inst getMaster] getName] $bank $pair $side [format %.2f $clock] \
    [llength $input_arrivals] [expr {$input_mean eq "" ? "-" : [format %.2f $input_mean]}] \
    [llength $output_arrivals] [expr {$output_mean eq "" ? "-" : [format %.2f $output_mean]}] $from] "\t"]
}
close $channel
puts "$analysis_name: [llength $srams] SRAMs measured"

# Measure the clock arrival of the registers that each group of input ports feeds against the
# mean register arrival of their clock, and count the hold cells in the groups' fan-out cones.
set channel [open_output hold_ports.tsv]
puts $channel [join {group clock ports registers mean_ps register_mean_ps latest_ps later_than_mean hold_cells} "\t"]
foreach {group clock} {acc0_* clk acc1_* clk rd_* clk wr_* clk remap_* clk apb_* apb_clk} {
  set ports [get_ports -quiet $group -filter "direction == input"]
  if {![llength $ports]} {
    fail "no input ports $group"
  }
  set arrivals {}
  set seen {}
  foreach end [get_fanout -from $ports -endpoints_only -flat] {
    if {[get_property $end is_port]} continue
    set end_cell [get_cells -of_objects $end]
    if {[dict exists $seen [get_full_name $end_cell]] || [is_macro_cell $end_cell]} continue
    dict set seen [get_full_name $end_cell] 1
    set arrival [clock_arrival $end_cell]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    fail "the ports $group feed no register"
  }
  set reference [dict get $clock_means $clock]
  set later 0
  foreach arrival $arrivals {
    if {$arrival > $reference} {
      incr later
    }
  }
  set cells 0
  foreach fanout [get_fanout -from $ports -flat -only_cells] {
    if {[dict exists $hold_names [get_full_name $fanout]]} {
      incr cells
    }
  }
  puts $channel [join [list $group $clock [llength $ports] [llength $arrivals] [format %.2f [mean $arrivals]] \
    [format %.2f $reference] [format %.2f [tcl::mathfunc::max {*}$arrivals]] $later $cells] "\t"]
}
close $channel
puts "$analysis_name: port groups measured"

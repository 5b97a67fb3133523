# Liberty check of the hand-off timing models

# Compares arcs of a committed timing model with the routed block's own timing at the model's
# corner. Run once a corner with FLOW_CORNER set, as flow/views.tcl is, and HANDOFF_LIB naming the
# model; the block is the routed database of BUILD_DIR with that corner's SPEF of make views.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set corner [lindex $corners 0]
set failures 0

proc fail {text} {
  global failures
  puts "check_liberty: FAIL $text"
  incr failures
}
proc stop {text} {
  puts "check_liberty: FAIL $text"
  puts "check_liberty: FAIL, the check could not run"
  exit 1
}

# Arcs on each edge: setup of an input to its clock, and clock to output.
set tolerance 2.0
set arcs {
  north setup acc0_frame[3] clk
  north output acc0_ready clk
  west setup rd_rvalid clk
  west output rd_arvalid clk
  east setup wr_wready clk
  east output wr_wvalid clk
  south setup remap_ready clk
  south output remap_valid clk
  south setup apb_pwdata[5] apb_clk
  south output apb_pready apb_clk
}
set arc_pins [lsort -unique [lmap {edge kind pin clock} $arcs {set pin}]]

# Read the templates and the timing groups of the arcs' pins from the model.
if {![info exists ::env(HANDOFF_LIB)] || ![file readable $::env(HANDOFF_LIB)]} {
  stop "set HANDOFF_LIB to a readable Liberty file"
}
puts "check_liberty: reading $::env(HANDOFF_LIB) at the $corner corner"
set templates {}
set groups {}
set units {}
set template ""
set pin ""
set group ""
set table ""
set depth 0
set channel [open $::env(HANDOFF_LIB)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(time_unit|capacitive_load_unit)\s*[:(]\s*"?([^";)]*)} $line -> name value]} {
    dict set units $name [string map {" " ""} $value]
  } elseif {[regexp {^\s*lu_table_template\((\w+)\)} $line -> name]} {
    set template $name
  } elseif {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
    set template ""
    set pin [expr {$name in $arc_pins ? $name : ""}]
    set pin_depth $depth
  } elseif {$template ne "" && [regexp {^\s*(variable_[12])\s*:\s*(\w+)} $line -> name value]} {
    dict set templates $template $name $value
  } elseif {$template ne "" && [regexp {^\s*(index_[12])\("([^"]*)"\)} $line -> name value]} {
    dict set templates $template $name [split $value ,]
  } elseif {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [dict create pin $pin early 0]
    set group_depth $depth
  } elseif {$group ne "" && [regexp {^\s*(related_pin|timing_type)\s*:\s*"?(\w+)"?} $line -> name value]} {
    dict set group $name $value
  } elseif {$group ne "" && [regexp {^\s*sdf_cond\s*:} $line]} {
    dict set group early 1
  } elseif {$group ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> name used]} {
    set table $name
    set rows {}
    dict set group $table template $used
  } elseif {$table ne ""} {
    # rows of values, over one line or several
    foreach row [regexp -all -inline {"[^"]*"} $line] {
      lappend rows [split [string trim $row {"}] ,]
    }
    if {[string match {*);*} $line]} {
      dict set group $table rows $rows
      set table ""
    }
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$group ne "" && $depth <= $group_depth} {
    lappend groups $group
    set group ""
  }
  if {$pin ne "" && $depth <= $pin_depth} {
    set pin ""
  }
}
close $channel
if {$depth != 0} {
  stop "unbalanced braces in $::env(HANDOFF_LIB)"
}
if {![dict exists $units time_unit] || [dict get $units time_unit] ne "1ps"
    || ![dict exists $units capacitive_load_unit] || [dict get $units capacitive_load_unit] ne "1,fF"} {
  stop "units [dict values $units], not ps and fF"
}

# Interpolate a table linearly in each index, as a timer does, and go on past its last point.
proc position {points value} {
  if {[llength $points] < 2} {
    return [list 0 0.0]
  }
  set index 0
  while {$index < [llength $points] - 2 && $value > [lindex $points $index+1]} {
    incr index
  }
  set low [lindex $points $index]
  set high [lindex $points $index+1]
  return [list $index [expr {($value - $low) / ($high - $low)}]]
}
proc look_up {group table values} {
  global templates
  set rows [dict get $group $table rows]
  set template [dict get $templates [dict get $group $table template]]
  set places {}
  foreach axis {1 2} {
    if {![dict exists $template variable_$axis]} {
      lappend places 0 0.0
      continue
    }
    set variable [dict get $template variable_$axis]
    if {![dict exists $values $variable]} {
      return ""
    }
    lappend places {*}[position [dict get $template index_$axis] [dict get $values $variable]]
  }
  lassign $places row row_part column column_part
  set value 0.0
  foreach {r weight_r} [list $row [expr {1 - $row_part}] [expr {$row + 1}] $row_part] {
    foreach {c weight_c} [list $column [expr {1 - $column_part}] [expr {$column + 1}] $column_part] {
      if {$weight_r * $weight_c != 0} {
        set value [expr {$value + $weight_r * $weight_c * [lindex $rows $r $c]}]
      }
    }
  }
  return $value
}

# The group of a pin's arc: the late one of a delay, whose early twin has an sdf_cond.
proc arc_group {pin clock type} {
  global groups
  foreach group $groups {
    if {[dict get $group pin] eq $pin && [dict exists $group related_pin] && [dict get $group related_pin] eq $clock
        && [dict exists $group timing_type] && [dict get $group timing_type] eq $type && ![dict get $group early]} {
      return $group
    }
  }
  return ""
}

# Time the routed block as flow/views.tcl does, without the ports' driving cells.
puts "check_liberty: timing $build_dir/route.odb with ${design}_$corner.spef"
set spef $build_dir/views/${design}_$corner.spef
if {![file readable $build_dir/route.odb] || ![file readable $spef]} {
  stop "no routed database or SPEF in $build_dir"
}
read_layout $build_dir/route.odb
read_spef $spef
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $project_dir/constraints/${design}_func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]
set report $build_dir/check_liberty_$corner.txt
file delete $report

# The model's setup is the worst over the port's paths of the data arrival after the port, less
# the capture clock's latency, plus the setup time; it holds the derates, as the block's paths do.
proc block_setup {pin clock rise_fall} {
  global report
  set worst ""
  foreach path_end [find_timing_paths -${rise_fall}_from [get_ports $pin] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $clock} continue
    set path [$path_end path]
    set after_port [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
    set setup [expr {1e12 * ($after_port - [$path_end target_clk_delay] + [$path_end margin])}]
    if {$worst eq "" || $setup > $worst} {
      set worst $setup
    }
  }
  report_checks -${rise_fall}_from [get_ports $pin] -to [get_clocks $clock] -path_delay max -digits 3 >> $report
  return $worst
}

# The model's clock to output leaves out the derates, which the level above applies to it as to its
# own cells, so the block is timed here without them.
proc block_output {pin clock rise_fall} {
  global report
  set path_end [lindex [find_timing_paths -${rise_fall}_to [get_ports $pin] -path_delay max] 0]
  if {$path_end eq "" || [get_name [$path_end source_clk]] ne $clock} {
    return ""
  }
  report_checks -${rise_fall}_to [get_ports $pin] -path_delay max -digits 3 >> $report
  return [expr {1e12 * [$path_end data_arrival_time]}]
}

# total load on an output: the constraints' load and the block's wire to the pin
proc port_load {pin} {
  with_output_to_variable text [list report_net -digits 4 $pin]
  if {![regexp {Total capacitance:\s*([0-9.]+)} $text -> load]} {
    return ""
  }
  return $load
}

# Measure the setup arcs with the derates, then the outputs without them.
set figures {}
foreach kind {setup output} {
  if {$kind eq "output"} {
    unset_timing_derate
  }
  foreach {edge arc_kind pin clock} $arcs {
    if {$arc_kind ne $kind} continue
    set clock_slew [get_property [get_ports $clock] slew_max_rise]
    if {$kind eq "setup"} {
      set group [arc_group $pin $clock setup_rising]
      set parts {rise rise_constraint fall fall_constraint}
    } else {
      set group [arc_group $pin $clock rising_edge]
      set load [port_load $pin]
      set parts {rise cell_rise fall cell_fall}
    }
    foreach {rise_fall table} $parts {
      set name [expr {$kind eq "setup" ? "$pin $rise_fall setup to $clock" : "$clock to $pin $rise_fall"}]
      if {$group eq "" || ![dict exists $group $table]} {
        fail "$name: no $table in the model"
        continue
      }
      if {$kind eq "setup"} {
        set block [block_setup $pin $clock $rise_fall]
        set model [look_up $group $table [list related_pin_transition $clock_slew \
          constrained_pin_transition [get_property [get_ports $pin] slew_max_$rise_fall]]]
      } else {
        set block [block_output $pin $clock $rise_fall]
        if {$load eq ""} {
          fail "$name: no load on $pin"
          continue
        }
        set model [look_up $group $table [list input_net_transition $clock_slew total_output_net_capacitance $load]]
      }
      if {$block eq ""} {
        fail "$name: no path in the block"
        continue
      }
      if {$model eq ""} {
        fail "$name: $table of the model has an index the check does not know"
        continue
      }
      lappend figures [list $name $edge $model $block]
    }
  }
}

# compare
puts [format "check_liberty: %-4s  %-36s %-6s %9s %9s %9s" "" arc edge model block difference]
foreach figure $figures {
  lassign $figure name edge model block
  set difference [expr {round(100 * ($model - $block)) / 100.0}]
  set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} {
    incr failures
  }
  puts [format "check_liberty: %-4s  %-36s %-6s %9.2f %9.2f %9.2f" $verdict $name $edge $model $block $difference]
}
puts "check_liberty: $corner corner, [llength $figures] arcs, tolerance $tolerance ps, paths in $report"
if {$failures} {
  puts "check_liberty: FAIL, $failures [expr {$failures == 1 ? "finding" : "findings"}]"
  exit 1
}
puts "check_liberty: PASS"

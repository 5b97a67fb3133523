# Power of the routed layout by cell

set analysis_name analysis_power

# The workload power is signed off at the typical corner.
set ::env(FLOW_CORNER) typical
source [file join [file dirname [file normalize [info script]]] analysis_setup.tcl]
require_env {ACTIVITY RVT_CELLS}
require_file $::env(ACTIVITY)
require_file $::env(RVT_CELLS)

# Read the workload activity, one line a pin or port in the form set "::so::activity(NAME)"
# {DENSITY DUTY}, with the density in transitions a second and hierarchy and pin joined by dots.
set activity {}
set channel [open $::env(ACTIVITY)]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {![string match {set "::so::activity(*} $line]} continue
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line - name density duty] \
      || ![string is double -strict $density] || ![string is double -strict $duty]} {
    close $channel
    fail "$::env(ACTIVITY) line $line_number can't be parsed: [string range $line 0 120]"
  }
  dict set activity [subst -nocommands -novariables $name] [list $density $duty]
}
close $channel
if {![dict size $activity]} {
  fail "$::env(ACTIVITY) holds no activity lines"
}
puts "$analysis_name: [dict size $activity] activities read from $::env(ACTIVITY)"
read_routed_layout

# Set them on the layout's pins and input ports. The commands take transitions per time unit.
set per_unit [sta::time_ui_sta 1.0]
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $key]} {
    lassign [dict get $activity $key] density duty
    set_power_activity -pins $pin -density [expr {$density * $per_unit}] -duty $duty
    incr annotated
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
foreach port [get_ports * -filter "direction == input"] {
  set key [get_full_name $port]
  if {[dict exists $activity $key] && ![dict exists $clock_ports $key]} {
    lassign [dict get $activity $key] density duty
    set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
  }
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "%s: activity on %d of %d pins (%.2f%%)" $analysis_name $annotated $pins $share]

# Below this share the activity belongs to another netlist, and the table would mislead.
if {$share < 95.0} {
  fail [format "the activity names only %.2f%% of the layout's pins" $share]
}

proc write_powers {file} {
  set channel [open_output $file]
  puts $channel [join {instance master internal_w switching_w leakage_w} "\t"]
  set scene [sta::cmd_scene]
  foreach cell [get_cells *] {
    lassign [sta::instance_power $cell $scene] internal switching leakage
    puts $channel [join [list [get_full_name $cell] [get_property $cell ref_name] $internal $switching $leakage] "\t"]
  }
  close $channel
}

# write the tool's groups and each cell
proc write_groups {channel label} {
  set values [sta::design_power [sta::cmd_scene]]
  if {[llength $values] < 20} {
    fail "design_power gave [llength $values] values, not 24"
  }
  foreach group {total sequential combinational clock macro} offset {0 4 8 12 16} {
    puts $channel [join [list $label $group {*}[lrange $values $offset [expr {$offset + 3}]]] "\t"]
  }
}
set groups [open_output power_groups.tsv]
puts $groups [join {layout group internal_w switching_w leakage_w total_w} "\t"]
puts $groups [join [list settings activity_pins $annotated $pins - -] "\t"]
write_groups $groups base
write_powers power_cells.tsv
puts "$analysis_name: base power written"

# Find for each register whether a clock gate drives its clock, and how often clock and output toggle.
proc gated_clock {pin} {
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 32 && $net ne ""} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return 0
}
# The gate that feeds a register's D from its own output is the enable multiplexer that a clock
# gate would make needless.
proc feedback_gate {cell} {
  set own [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  if {$data eq "" || $own eq ""} {
    return -
  }
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $data] -filter "direction == output"]
  if {$driver eq ""} {
    return -
  }
  set gate [get_cells -of_objects $driver]
  foreach input [get_pins -of_objects $gate -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} continue
    if {[get_full_name $net] in [lmap item $own {get_full_name $item}]} {
      return [get_full_name $gate]
    }
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$source ne "" && [string match INV* [get_property [get_cells -of_objects $source] ref_name]]} {
      set inverted [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"]]
      if {$inverted ne "" && [get_full_name $inverted] in [lmap item $own {get_full_name $item}]} {
        return [get_full_name $gate]
      }
    }
  }
  return -
}
set channel [open_output power_registers.tsv]
puts $channel [join {instance master gated clock_density output_density feedback_gate} "\t"]
foreach cell [all_registers -cells] {
  if {[is_macro_cell $cell]} continue
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  set output_pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  if {[llength $clock_pin] != 1 || $output_pin eq ""} continue
  puts $channel [join [list [get_full_name $cell] [get_property $cell ref_name] [gated_clock $clock_pin] \
    [lindex [get_property $clock_pin activity] 0] [lindex [get_property $output_pin activity] 0] [feedback_gate $cell]] "\t"]
}
close $channel

# Swap the cells that kept their setup slack with RVT, as the timing what-if found, and measure again.
read_rvt_cells
set channel [open $::env(RVT_CELLS)]
gets $channel header
if {$header ne [join {instance master rvt_master} "\t"]} {
  fail "$::env(RVT_CELLS) has the header '$header'"
}
set swapped 0
while {[gets $channel line] >= 0} {
  if {[llength [split $line \t]] != 3} {
    fail "$::env(RVT_CELLS) line [expr {$swapped + 2}] can't be parsed: $line"
  }
  lassign [split $line \t] name master twin
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $master} {
    fail "$::env(RVT_CELLS) names $name as a $master, which this layout does not hold"
  }
  replace_cell $cell $twin
  incr swapped
}
close $channel
write_groups $groups rvt
close $groups
write_powers power_cells_rvt.tsv
puts "$analysis_name: $swapped cells swapped to RVT, power written"

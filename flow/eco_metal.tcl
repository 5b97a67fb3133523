# Demotion engine metal-only change

# Start from a routed database (ECO_START) and apply a change file (ECO_CHANGE) that gives new
# logic to spare cells and rewires pins of placed cells. No cell is added, removed, moved or
# resized: the touched nets lose their wires and are routed again, and every other wire stays.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_layout $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# counts of the start, to prove at the end that only wiring changed
set start_cells [llength [$block getInsts]]
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set touched_nets [dict create]
set used_spares {}
set new_nets 0
set rewired_pins 0

# Find an existing net, and fail unless its driver is the cell and master named.
proc eco_net {name {driver ""} {master ""}} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {$driver ne ""} {
    set found ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set found [$iterm getInst]
      }
    }
    if {$found eq "" || [$found getName] ne $driver || [[$found getMaster] getName] ne $master} {
      error "eco: net $name is not driven by $driver ($master)"
    }
  }
  return $net
}

# Find the net that an input port's buffer drives.
proc eco_port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  error "eco: port $port drives no buffer"
}

# Make a net for a new signal.
proc eco_new_net {name} {
  global block new_nets
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  incr new_nets
  return [odb::dbNet_create $block $name]
}

# Find a placed cell by name.
proc eco_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# Point on the die, in um, of the mean location of some placed cells.
proc eco_point {names} {
  global dbu
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set box [[eco_inst $name] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $names] / $dbu}] [expr {$sum_y / [llength $names] / $dbu}]]
}

# Take the free spare of a kind (NAND2x1, SDFHx1, ...) nearest the mean place of some cells.
# A spare is free while its output drives nothing but a flop's scan chain and no input has left
# its tie. A flop must sit on the clock named, clk or apb_clk.
proc eco_spare {kind near {clock ""}} {
  global block dbu used_spares
  lassign [eco_point $near] x y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\[0-9\]+)_${kind}(_2)?\$" $name -> cluster]} continue
    if {[lsearch -exact [lmap used $used_spares {lindex $used 0}] $name] >= 0} continue
    if {$clock ne ""} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {![string match "*_$clock" [$clock_net getName]] || ($clock eq "clk" && [string match "*apb_clk" [$clock_net getName]])} continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
      set best_cluster $cluster
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind left near [join $near { }]"
  }
  lappend used_spares [list [$best getName] $best_cluster $kind $best_distance [lindex $near 0]]
  $best setDoNotTouch 0
  return $best
}

# Record the register of the RTL that a spare flop holds.
set spare_registers {}
proc eco_register {flop name} {
  global spare_registers
  lappend spare_registers [list [$flop getName] $name]
}

# Connect a pin to a net, and mark the pin's old net and the new one for routing.
proc eco_connect {inst pin net} {
  global touched_nets rewired_pins
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$net getName] $net
  incr rewired_pins
}

# Give a spare gate its inputs, as pin and net pairs, and its output net.
proc eco_gate {inst inputs output} {
  foreach {pin net} $inputs {
    eco_connect $inst $pin $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      eco_connect $inst [[$iterm getMTerm] getName] $output
    }
  }
  return $output
}

# tie-high net of a spare's own cluster
proc eco_high {inst} {
  global block
  regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
  return [$block findNet spare_${cluster}_high]
}

# Open the incremental global route, apply the change, and route the touched nets again.
global_route -start_incremental
source $::env(ECO_CHANGE)

# RTL register of each spare flop used
set channel [open $build_dir/eco_registers.txt w]
puts $channel "# RTL register of each spare flop that the change uses, written by flow/eco_metal.tcl"
foreach pair $spare_registers {
  puts $channel [join $pair " "]
}
close $channel

# Stop before routing when only the logic of the change is wanted, for equivalence.
if {[info exists ::env(ECO_LOGIC_ONLY)] && $::env(ECO_LOGIC_ONLY) ne ""} {
  write_def $::env(ECO_LOGIC_ONLY)
  puts "eco: [llength $used_spares] spares used, logic written to $::env(ECO_LOGIC_ONLY)"
  exit
}

foreach {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $used_spares] spares used, $new_nets new nets, $rewired_pins pins connected,\
  [dict size $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $build_dir/eco.drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $build_dir/eco.antenna.rpt

# Fail unless every cell of the start kept its master, place and orientation.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    puts "eco: cell $name was added"
    incr changed
  } elseif {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "eco: cell $name moved or changed master"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != $start_cells} {
  error "eco: $changed cells changed, [llength [$block getInsts]] cells against $start_cells at the start"
}
puts "eco: all $start_cells cells kept their masters and places"

# spare cells used, by cluster and kind, with their distance from the logic they joined
set channel [open $build_dir/eco_spares.txt w]
puts $channel "# spare cells used by the change, written by flow/eco_metal.tcl"
puts $channel [format "%-24s %7s %-10s %11s  %s" spare cluster kind distance_um near]
foreach used [lsort -index 1 -integer $used_spares] {
  lassign $used name cluster kind distance near
  puts $channel [format "%-24s %7s %-10s %11.1f  %s" $name $cluster $kind $distance $near]
}
close $channel

write_stage eco
extract_for_timing eco
read_constraints
set_propagated_clock [all_clocks]
report_clock_skew
report_stage_timing eco

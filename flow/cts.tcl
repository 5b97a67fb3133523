# Demotion engine clock tree

source [file join [file dirname [info script]] setup.tcl]
read_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Estimate clock wires on M5, which the tree uses, and not by the platform's mean.
set_wire_rc -clock -layer M5

# Take the SRAM clock gates off the clock before the tree is built. The tree builder would give
# them a tree of their own, balanced by the macros' insertion delay, and clock the macros apart
# from the registers that they talk to. Each SRAM clock pin has a gate of its own in its wrapper.
set sram_gates {}
set gate_macro [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock_input [$gate findITerm CLK]
    if {[$clock_input getNet] eq "NULL" || [[$clock_input getNet] getName] ne "clk"} {
      error "cts: clock gate [$gate getName] of [$inst getName] is not on the core clock"
    }
    lappend sram_gates $gate
    dict set gate_macro $gate $inst
    $clock_input disconnect
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off clk"

# Build the trees with strong buffers. The core tree starts at the south-edge pin, whose
# first stage is the trunk to the centre; skew is bounded, since every port register counts.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers -max_skew 20 -max_slew 50

# Find the tree's buffers below a net, through buffers only, so that gated branches stay out.
proc tree_buffers_below {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend found $inst
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# report the trunk from the pin to the first branch
set net [$block findNet clk]
set stage 0
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  set box [$inst getBBox]
  puts [format "cts: trunk stage %d, %s at %.1f %.1f um" [incr stage] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set net [[$inst findITerm Y] getNet]
}

# Hang each SRAM clock gate on the register tree through a small buffer of its own, placed beside
# the driver of the tree net that it taps, so that the tree net carries only that buffer's pin and
# the long wire to the macro loads the buffer. A gate's clock pin takes 6.8 fF, and fifty of them
# on the tree nets, or strong branch buffers in their place, skewed the register tree by 17 ps.
# Start from the net that drives the nearest leaf buffer of the ungated tree.
set leaves {}
foreach inst [tree_buffers_below [$block findNet clk]] {
  set sinks 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $inst
  }
}
proc macro_clock_pin {gate} {
  global gate_macro
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq [dict get $gate_macro $gate]} {
      return $iterm
    }
  }
}
proc place_beside {inst driver} {
  set box [$driver getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}
# The derivative's branches are BUFx6f. A BUFx4 repeated every 70 um costs about 0.4 ps a micron
# against the tree's 0.29, so a corner bank far from the root could not lead its registers.
set branch_cell [expr {$design eq "demotion_engine_16" ? "BUFx6f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
set branch 0
set gate_buffer [dict create]
foreach gate $sram_gates {
  lassign [[macro_clock_pin $gate] getAvgXY] - pin_x pin_y
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set tap [[$nearest findITerm A] getNet]
  set clock_input [$gate findITerm CLK]
  $clock_input connect $tap
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  insert_buffer -buffer_cell $branch_cell -load_pins [list [get_pins [$clock_input getName]]] \
    -buffer_name clkbuf_sram_$branch -net_name clk_sram_$branch
  set buffer [[[$clock_input getNet] getFirstOutput] getInst]
  place_beside $buffer [[$tap getFirstOutput] getInst]
  dict set gate_buffer $gate $buffer
  incr branch
}
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the mean arrival of the tree.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The SRAM inputs need 50 ps of hold at every corner, which took about five delay buffers on each
# input while an SRAM was clocked with its registers. Move each gate's buffer up the tree, one net
# at a time, until it clocks the SRAM 50 ps ahead of the mean of the registers that drive its inputs
# (early arrivals at the fast corner), and take back a step that passes 80 ps or gains nothing.
# The input paths have the setup slack to give, and the read paths gain the same.
set sram_clock_lead 50
proc register_arrival {macro} {
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      lappend inputs [get_pins [$iterm getName]]
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set register [get_cells -of_objects $start]
    set clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"]
    if {[llength $clock_pin] == 1} {
      lappend arrivals [get_property $clock_pin arrival_min_rise]
    }
  }
  if {![llength $arrivals]} {
    error "cts: no register drives [$macro getName]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc sram_lead {gate} {
  global gate_macro
  estimate_parasitics -placement
  set pin [get_pins [[macro_clock_pin $gate] getName]]
  return [expr {[register_arrival [dict get $gate_macro $gate]] - [get_property $pin arrival_min_rise]}]
}
proc buffer_driven {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
}
set sram_levels [dict create]
foreach gate $sram_gates {
  dict set sram_levels $gate 0
}

# Repeat a gate's branch wire every 70 um with buffers of the branch's cell, evenly from the gate
# back to its buffer. A single buffer gave the farthest gates' clock pins up to 320 ps of slew at
# the routed slow corner. The tool's own repair of long clock wires buffered the register tree too.
proc repeat_branch {gate} {
  global branch_cell
  set load [$gate findITerm CLK]
  set buffer [[[$load getNet] getFirstOutput] getInst]
  lassign [$load getAvgXY] - gate_x gate_y
  lassign [[$buffer findITerm Y] getAvgXY] - buffer_x buffer_y
  set length [ord::dbu_to_microns [expr {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)}]]
  set count [expr {int($length / 70.0)}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set x [expr {round($gate_x + ($buffer_x - $gate_x) * $share)}]
    set y [expr {round($gate_y + ($buffer_y - $gate_y) * $share)}]
    insert_buffer -buffer_cell $branch_cell -load_pins [list [get_pins [$load getName]]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_sram_repeat -net_name clk_sram_repeat
    set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
  }
}

if {$design ne "demotion_engine_16"} {
# Walk twice, since the taps of later gates load the upper nets and slow the earlier ones. Then
# repeat the long branch wires and walk once more for the repeaters' delay.
for {set pass 1} {$pass <= 3} {incr pass} {
if {$pass == 3} {
  foreach gate $sram_gates {
    repeat_branch $gate
  }
  estimate_parasitics -placement
}
foreach gate $sram_gates {
  set buffer [dict get $gate_buffer $gate]
  set input [$buffer findITerm A]
  set lead [sram_lead $gate]
  set level [dict get $sram_levels $gate]
  while {$lead < $sram_clock_lead} {
    set tap [$input getNet]
    if {![buffer_driven $tap]} break
    set driver [[$tap getFirstOutput] getInst]
    set upper [[$driver findITerm A] getNet]
    if {![buffer_driven $upper]} break
    $input disconnect
    $input connect $upper
    place_beside $buffer [[$upper getFirstOutput] getInst]
    set moved [sram_lead $gate]
    if {$moved <= $lead || $moved > $sram_clock_lead + 30} {
      puts [format "cts: %s kept below %s, a move there gives %.1f ps of lead against %.1f" [$gate getName] \
        [$upper getName] $moved $lead]
      $input disconnect
      $input connect $tap
      place_beside $buffer $driver
      break
    }
    puts [format "cts: %s tapped on %s, lead %.1f to %.1f ps" [$gate getName] [$upper getName] $lead $moved]
    set lead $moved
    incr level
  }
  dict set sram_levels $gate $level
}
}
} else {

# Try each gate's taps from the top of the tree down to its first tap, since a one-step walk up
# stopped where a single step lost lead. Rebuild the branch at every try, with the buffer beside
# the tap's driver and the repeaters placed again from there, and keep the lowest tap that leads
# by 50 to 80 ps; where none does, the tap nearest that window. Two passes, since later taps load
# the upper nets.
proc strip_branch {gate} {
  set load [$gate findITerm CLK]
  while {1} {
    set net [$load getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_sram_repeat* [$driver getName]]} {
      return $driver
    }
    set upper [[$driver findITerm A] getNet]
    $load disconnect
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $load connect $upper
  }
}
proc tap_branch {gate tap} {
  set buffer [strip_branch $gate]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $tap
  place_beside $buffer [[$tap getFirstOutput] getInst]
  repeat_branch $gate
}

# the tree nets from the gate's first tap up to the root's output, top first
set gate_taps [dict create]
foreach gate $sram_gates {
  set net [[[dict get $gate_buffer $gate] findITerm A] getNet]
  set taps [list $net]
  while {[buffer_driven $net]} {
    set upper [[[$net getFirstOutput] getInst] findITerm A]
    if {![buffer_driven [$upper getNet]]} break
    set net [$upper getNet]
    set taps [linsert $taps 0 $net]
  }
  dict set gate_taps $gate $taps
}

set sram_lead_limit [expr {$sram_clock_lead + 30}]
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach gate $sram_gates {
    set taps [dict get $gate_taps $gate]
    set best ""
    set best_miss 1e9
    for {set level 0} {$level < [llength $taps]} {incr level} {
      tap_branch $gate [lindex $taps $level]
      set lead [sram_lead $gate]
      if {$lead >= $sram_clock_lead && $lead <= $sram_lead_limit} {
        set miss 0
      } elseif {$lead > $sram_lead_limit} {
        set miss [expr {$lead - $sram_lead_limit}]
      } else {
        set miss [expr {$sram_clock_lead - $lead}]
      }
      if {$miss <= $best_miss} {
        set best $level
        set best_miss $miss
      }
    }
    set tap [lindex $taps $best]
    tap_branch $gate $tap
    dict set sram_levels $gate [expr {[llength $taps] - 1 - $best}]
    puts [format "cts: pass %d, %s tapped on %s, level %d of %d from the root, lead %.1f ps" $pass [$gate getName] \
      [$tap getName] $best [llength $taps] [sram_lead $gate]]
  }
}
}
detailed_placement
estimate_parasitics -placement

# report the leads reached
set leads {}
foreach gate $sram_gates {
  set macro [dict get $gate_macro $gate]
  lappend leads [sram_lead $gate]
  puts [format "cts: %s clocked through %s %d levels above its leaf, %.1f ps ahead of its registers" [$macro getName] \
    [$gate getName] [dict get $sram_levels $gate] [lindex $leads end]]
}
set leads [lsort -real $leads]
puts [format "cts: SRAM clock pins clocked %.1f to %.1f ps ahead of their registers (fast, early), %d of %d by %d ps or more" \
  [lindex $leads 0] [lindex $leads end] [llength [lmap lead $leads {expr {$lead >= $sram_clock_lead ? 1 : [continue]}}]] \
  [llength $leads] $sram_clock_lead]

# restitch scan chains by leaf
source [file join $flow_dir scan_reorder.tcl]

report_clock_skew
report_stage_timing cts_tree

# Give each cell and macro one tie cell of each kind, beside its pins. Placement split the ties of
# synthesis into one for each tied pin, and repair splits a tie with many loads again unless it is
# held, so each tie that stays is set dont_touch.
set tie_groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master] || [string match spare_* [$inst getName]]} continue
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend tie_groups [list [$iterm getInst] $master] $iterm
      }
    }
  }
}
set ties_removed 0
dict for {key pins} $tie_groups {
  set tie_net [[lindex $pins 0] getNet]
  foreach iterm [lrange $pins 1 end] {
    set net [$iterm getNet]
    if {$net eq $tie_net} continue
    $iterm disconnect
    $iterm connect $tie_net
    if {[llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]] == 0} {
      set tie [[$net getFirstOutput] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr ties_removed
    }
  }

  # move the tie to the mean place of its pins, for the legalizer to settle
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  set tie [[$tie_net getFirstOutput] getInst]
  set tie_master [$tie getMaster]
  $tie setLocation [expr {$sum_x / [llength $pins] - [$tie_master getWidth] / 2}] \
    [expr {$sum_y / [llength $pins] - [$tie_master getHeight] / 2}]
  $tie setDoNotTouch 1
}
set ties 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr ties
  }
}
if {$ties != [dict size $tie_groups]} {
  error "cts: $ties tie cells for [dict size $tie_groups] cells and kinds with tied pins"
}
puts "cts: $ties tie cells, one for each cell and kind with tied pins, $ties_removed removed"

# Repair slew and load, and setup at the slow corner. Hold is repaired once, on the global routes of
# the routing stage. Repaired here too, on placement estimates, it left 141 more hold cells in the
# routed layout for the same routed hold (4,063 against 3,922, 11.8 against 11.9 ps at the fast corner).
repair_design
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage_timing cts
write_stage cts

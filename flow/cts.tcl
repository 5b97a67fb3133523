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

# Hang each SRAM clock gate on the register tree where the SRAM's own branch buffer stood: beside
# the macro's clock pin, driven for a start by the net that drives the nearest leaf buffer of the
# ungated tree.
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
foreach gate $sram_gates {
  set pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq [dict get $gate_macro $gate]} {
      set pin $iterm
    }
  }
  lassign [$pin getAvgXY] - pin_x pin_y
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
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
}
detailed_placement
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the mean arrival of the tree.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The SRAM inputs need 50 ps of hold at every corner, which took about five delay buffers on each
# input while an SRAM was clocked with its registers. Move each SRAM buffer up the tree until it
# clocks the SRAM 50 ps ahead of the registers that drive its inputs (early arrivals at the fast
# corner), but never onto the two levels below the root. The input paths have the setup slack to
# give, and the read paths gain the same.
set sram_clock_lead 50
set register_arrivals {}
set sram_levels {}
proc buffers_above {iterm} {
  set count 0
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    incr count
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $count
}
proc macro_clock_pin {gate} {
  global gate_macro
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq [dict get $gate_macro $gate]} {
      return [get_pins [$iterm getName]]
    }
  }
}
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
foreach macro [lsort -unique [dict values $gate_macro]] {
  dict set register_arrivals $macro [register_arrival $macro]
}
foreach gate $sram_gates {
  set macro [dict get $gate_macro $gate]
  set target [expr {[dict get $register_arrivals $macro] - $sram_clock_lead}]

  # walk up from the leaf's input net while the SRAM would still be clocked too late
  set clock_input [$gate findITerm CLK]
  set macro_arrival [get_property [macro_clock_pin $gate] arrival_min_rise]
  set net [$clock_input getNet]
  set own_delay [expr {$macro_arrival - [get_property [get_pins [$clock_input getName]] arrival_min_rise]}]
  set level 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    if {[get_property [get_pins [$driver getName]] arrival_min_rise] + $own_delay <= $target} break
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} break

    # Nets next to the root span half the die, and a branch to an SRAM on them slows the whole tree.
    if {[buffers_above [[$upper_driver getInst] findITerm A]] < 2} break
    set net $upper
    incr level
  }
  if {$level} {
    $clock_input disconnect
    $clock_input connect $net
  }
  dict set sram_levels $gate $level
}
estimate_parasitics -placement

# Banks 20 to 25 have their registers on a shallow branch, so that no net below the second level
# clocks their SRAMs ahead. Try each SRAM gate that is short of half the lead on the tree net one
# level up, through a buffer of its own beside that net's driver, so that its long wire loads that
# buffer and not the upper tree. Keep the move only where it gains 5 ps of lead or more.
proc sram_lead {gate} {
  global gate_macro
  estimate_parasitics -placement
  return [expr {[register_arrival [dict get $gate_macro $gate]] - [get_property [macro_clock_pin $gate] arrival_min_rise]}]
}
set branch 0
foreach gate $sram_gates {
  set lead [sram_lead $gate]
  if {$lead >= $sram_clock_lead} continue
  set input [$gate findITerm CLK]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set upper [[[$driver getInst] findITerm A] getNet]
  set upper_driver [$upper getFirstOutput]
  if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} continue
  if {[buffers_above [[$upper_driver getInst] findITerm A]] < 1} continue

  # move the SRAM's gate behind a new buffer beside the upper driver
  set box [[$upper_driver getInst] getBBox]
  $input disconnect
  $input connect $upper
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list [get_pins [$input getName]]] \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name clkbuf_sram_branch_$branch -net_name clk_sram_branch_$branch
  set moved [sram_lead $gate]
  if {$moved >= $lead + 5} {
    puts [format "cts: %s moved to a branch on %s, lead %.1f to %.1f ps" [$gate getName] [$upper getName] $lead $moved]
    dict set sram_levels $gate [expr {[dict get $sram_levels $gate] + 1}]
    incr branch

    # Tap the new buffer higher while the lead stays short, and not past 20 ps over it.
    set branch_input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
    while {$moved < $sram_clock_lead} {
      set tap [$branch_input getNet]
      set driver [$tap getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set higher [[[$driver getInst] findITerm A] getNet]
      set higher_driver [$higher getFirstOutput]
      if {$higher_driver eq "NULL" || ![string match BUF* [[[$higher_driver getInst] getMaster] getName]]} break
      $branch_input disconnect
      $branch_input connect $higher
      set higher_lead [sram_lead $gate]
      if {$higher_lead < $moved + 5 || $higher_lead > $sram_clock_lead + 20} {
        $branch_input disconnect
        $branch_input connect $tap
        break
      }
      puts [format "cts: %s branch tapped on %s, lead %.1f to %.1f ps" [$gate getName] [$higher getName] $moved $higher_lead]
      set moved $higher_lead
      dict set sram_levels $gate [expr {[dict get $sram_levels $gate] + 1}]
    }
    continue
  }

  # Take the move back. The buffer is found through the gate's pin, because the tool adds a
  # number to the name that it is given.
  set branch_net [$input getNet]
  set branch_buffer [[$branch_net getFirstOutput] getInst]
  $input disconnect
  [$branch_buffer findITerm A] disconnect
  odb::dbInst_destroy $branch_buffer
  odb::dbNet_destroy $branch_net
  $input connect $net
}
puts "cts: $branch SRAM gates moved to branches of their own"
detailed_placement
estimate_parasitics -placement

# Report the leads reached, against the registers' arrivals now, since the branches load the
# upper tree.
set leads {}
foreach gate $sram_gates {
  set macro [dict get $gate_macro $gate]
  lappend leads [expr {[register_arrival $macro] - [get_property [macro_clock_pin $gate] arrival_min_rise]}]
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

# Repair slew and load, setup at the slow corner and hold at the fast one, with 10 ps of hold in
# hand for the routed wires.
repair_design
repair_timing -setup
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage_timing cts
write_stage cts

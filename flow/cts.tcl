# Demotion engine clock tree

source [file join [file dirname [info script]] setup.tcl]
read_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Estimate clock wires on M5, which the tree uses, and not by the platform's mean.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock before the tree is built. The tree builder would give
# them a tree of their own, balanced by their insertion delay, and clock them apart from the
# registers that they talk to.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "clk"} {
        error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on the core clock"
      }
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off clk"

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

# Hang each SRAM on the register tree: a buffer of its own beside its clock pins, driven for a
# start by the net that drives the nearest leaf buffer of the ungated tree.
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
set macro_pins {}
foreach iterm $sram_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {macro pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y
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
  set parent [[$nearest findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $parent
  }
  set name [string map {\\ {} [ _ ] _ . _} [$macro getName]]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [lmap iterm $pins {get_pins [$iterm getName]}] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_sram_$name -net_name clk_sram_$name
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
dict for {macro pins} $macro_pins {
  set buffer [[[lindex $pins 0] getNet] getFirstOutput]
  set buffer [$buffer getInst]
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
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set register_arrivals $macro $register_arrival
  set target [expr {$register_arrival - $sram_clock_lead}]

  # walk up from the leaf's input net while the SRAM would still be clocked too late
  set macro_arrival [get_property [get_pins [[lindex $pins 0] getName]] arrival_min_rise]
  set net [[$buffer findITerm A] getNet]
  set own_delay [expr {$macro_arrival - [get_property [get_pins [[$buffer findITerm A] getName]] arrival_min_rise]}]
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
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
  }
  dict set sram_levels $macro $level
}
estimate_parasitics -placement

# Banks 20 to 25 have their registers on a shallow branch, so that no net below the second level
# clocks their SRAMs ahead. Try each SRAM that is short of half the lead on the tree net one level
# up, through a buffer of its own beside that net's driver, so that its long wire loads that buffer
# and not the upper tree. Keep the move only where it gains 5 ps of lead or more.
proc sram_lead {macro pins} {
  global register_arrivals
  estimate_parasitics -placement
  return [expr {[dict get $register_arrivals $macro] - [get_property [get_pins [[lindex $pins 0] getName]] arrival_min_rise]}]
}
set branch 0
dict for {macro pins} $macro_pins {
  set lead [sram_lead $macro $pins]
  if {$lead >= $sram_clock_lead / 2} continue
  set input [[[[[lindex $pins 0] getNet] getFirstOutput] getInst] findITerm A]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set upper [[[$driver getInst] findITerm A] getNet]
  set upper_driver [$upper getFirstOutput]
  if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} continue
  if {[buffers_above [[$upper_driver getInst] findITerm A]] < 1} continue

  # move the SRAM's buffer behind a new one beside the upper driver
  set box [[$upper_driver getInst] getBBox]
  $input disconnect
  $input connect $upper
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list [get_pins [$input getName]]] \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name clkbuf_sram_branch_$branch -net_name clk_sram_branch_$branch
  set moved [sram_lead $macro $pins]
  if {$moved >= $lead + 5} {
    puts [format "cts: %s moved to a branch on %s, lead %.1f to %.1f ps" [$macro getName] [$upper getName] $lead $moved]
    dict set sram_levels $macro [expr {[dict get $sram_levels $macro] + 1}]
    incr branch
    continue
  }

  # Take the move back. The buffer is found through the SRAM's pin, because the tool adds a
  # number to the name that it is given.
  set branch_net [$input getNet]
  set branch_buffer [[$branch_net getFirstOutput] getInst]
  $input disconnect
  [$branch_buffer findITerm A] disconnect
  odb::dbInst_destroy $branch_buffer
  odb::dbNet_destroy $branch_net
  $input connect $net
}
puts "cts: $branch SRAMs moved to branches of their own"
detailed_placement
estimate_parasitics -placement

# report the leads reached
set leads {}
dict for {macro pins} $macro_pins {
  lappend leads [expr {[dict get $register_arrivals $macro] - [get_property [get_pins [[lindex $pins 0] getName]] arrival_min_rise]}]
  puts [format "cts: %s clocked %d levels above its leaf, %.1f ps ahead of its registers" [$macro getName] \
    [dict get $sram_levels $macro] [lindex $leads end]]
}
set leads [lsort -real $leads]
puts [format "cts: SRAMs clocked %.1f to %.1f ps ahead of their registers (fast, early), %d of %d by %d ps or more" \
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

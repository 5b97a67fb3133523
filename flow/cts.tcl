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
# first stage is the trunk to the centre. The engine's skew is bounded at 40 ps. With 25 ps or
# less the tree builder delays every leaf to the gated branches' depth, which took two more levels
# and about 60 ps more insertion at SS. Early and late arrivals at one register differ by about
# 17% of its insertion at SS, and every path pays that on the part that it does not share, every
# port path on the whole. The engine's port registers are moved to leaves at the mean further
# down. The derivative keeps 20 ps.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_skew [expr {$design eq "demotion_engine" ? 40 : 20}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers -max_skew $tree_skew -max_slew 50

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
set root_net $net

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
# Branches are BUFx6f. A BUFx4 repeated every 70 um costs about 0.4 ps a micron against the tree's
# 0.29, so a corner bank far from the root could not lead its registers.
set branch_cell BUFx6f_ASAP7_75t_L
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

# Estimate the wires, then read the constraints again over them, so that the port budgets count from
# the register nearest the tree's mean arrival. The constraints pick that register from the wires
# that the session holds when they are read, so this is done after every step that moves the tree
# or its cells. Read over stale wires, they kept a register that a later session on cts.odb does not
# pick, and the stage reported another slack than that session.
set ::clock_tree_built 1
proc time_on_tree {} {
  foreach step {before after} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    if {$step eq "before"} {
      read_constraints
    }
  }
}
time_on_tree

# The SRAM inputs need 50 ps of hold at every corner, which took about five delay buffers on each
# input while an SRAM was clocked with its registers. Each gate's branch is tapped high enough in
# the tree to clock the SRAM 50 to 80 ps ahead of the mean of the registers that drive its inputs
# (early arrivals at the fast corner). The input paths have the setup slack to give, and the read
# paths gain the same.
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
# The derivative's branch buffer stands 15 um from the tap's driver towards its gate. Beside the
# driver, 33 of its 34 branches on the tree's root net piled up at a row end next to the root
# buffer, and sign-off read 3.5% of static drop there. The engine's branches stand beside its own
# SRAM root, as its signed-off layout has them.
set branch_offset [expr {$design eq "demotion_engine" ? 0.0 : 15.0}]
proc place_toward {inst driver gate} {
  global branch_offset
  place_beside $inst $driver
  if {$branch_offset <= 0.0} return
  lassign [$inst getLocation] x y
  lassign [[$gate findITerm CLK] getAvgXY] - gate_x gate_y
  set length [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
  set step [ord::microns_to_dbu $branch_offset]
  if {$length <= 2 * $step} return
  set share [expr {double($step) / $length}]
  $inst setLocation [expr {round($x + ($gate_x - $x) * $share)}] [expr {round($y + ($gate_y - $y) * $share)}]
}
proc tap_branch {gate tap} {
  set buffer [strip_branch $gate]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $tap
  place_toward $buffer [[$tap getFirstOutput] getInst] $gate
  repeat_branch $gate
}

# Give the engine's SRAM branches a root of their own, a BUFx24 beside the tree's root on the same
# input, in place of the root net. Nearly every branch taps the root net of the engine's shallow
# tree, and those loads gave the tree buffers on that net up to 184 ps of slew at SS on global routes.
if {$design eq "demotion_engine"} {
  set root [[$root_net getFirstOutput] getInst]
  set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_sram_root]
  set sram_root_net [odb::dbNet_create $block clk_sram_root]
  $sram_root_net setSigType CLOCK
  [$sram_root findITerm A] connect [[$root findITerm A] getNet]
  [$sram_root findITerm Y] connect $sram_root_net
  place_beside $sram_root $root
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
  if {$design eq "demotion_engine" && [lindex $taps 0] eq $root_net} {
    set taps [lreplace $taps 0 0 $sram_root_net]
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
detailed_placement
estimate_parasitics -placement

# Hang the engine's access-lane capture registers and AXI output registers on leaves at the tree's
# mean arrival at both corners, since every port path is timed from the register nearest that mean
# and the port-register skew is bounded at 30 ps. A register more than 4 ps from the reference at
# either corner moves to the leaf within 15 um whose registers arrive nearest it, and a leaf takes
# at most four more registers, so its own arrival stays. A move that leaves the register no nearer
# is taken back: with a reach of 30 um the moved registers got up to 69 ps of clock slew and the
# farthest ended 15 ps from the reference against 10.5 ps before. Registers behind a clock gate stay
# on their gate.
# The timer gives a pin's arrival at one corner only in its report, so the report is read.
proc corner_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "cts: no arrival of clk at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}
# The tree builder buffers a gate's own branch too, so look past the tree's buffers for the gate.
proc behind_gate {clock_input} {
  set net [$clock_input getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
proc reference_arrival {} {
  set pin [lindex [at_mean_arrival clk] end]
  return [dict create slow [corner_arrival $pin slow] fast [corner_arrival $pin fast]]
}
proc arrival_gap {pin reference} {
  set gap 0.0
  foreach corner {slow fast} {
    set gap [expr {max($gap, abs([corner_arrival $pin $corner] - [dict get $reference $corner]))}]
  }
  return $gap
}

if {$design eq "demotion_engine"} {
  # find the port registers by connectivity
  set lane_inputs [get_ports {acc0_valid acc0_frame* acc0_line* acc0_write acc1_valid acc1_frame* acc1_line* acc1_write}]
  set axi_outputs [get_ports -filter "direction == output" {rd_* wr_*}]
  set port_pins [concat [get_fanout -from $lane_inputs -endpoints_only -flat] [get_fanin -to $axi_outputs -startpoints_only -flat]]
  set port_registers [dict create]
  foreach pin $port_pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    dict set port_registers [$inst getName] $inst
  }
  if {[dict size $port_registers] == 0} {
    error "cts: no registers on the access lanes' inputs or the AXI outputs"
  }

  # time each leaf of the register tree by one of its registers
  set reference [reference_arrival]
  set leaf_nets {}
  foreach inst [tree_buffers_below [$block findNet clk]] {
    if {[string match clkbuf_sram* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaf_nets [list $net [get_pins [$iterm getName]] [[$inst findITerm Y] getAvgXY]]
        break
      }
    }
  }
  set leaf_gap [dict create]
  foreach leaf $leaf_nets {
    lassign $leaf net pin
    dict set leaf_gap [$net getName] [arrival_gap $pin $reference]
  }

  set moves {}
  set gated 0
  set before {}
  set added [dict create]
  set reach [ord::microns_to_dbu 15]
  dict for {name inst} $port_registers {
    set clock_input [$inst findITerm CLK]
    set net [$clock_input getNet]
    if {[behind_gate $clock_input]} {
      incr gated
      continue
    }
    set gap [arrival_gap [get_pins [$clock_input getName]] $reference]
    lappend before $gap
    if {$gap <= 4.0} continue
    lassign [$clock_input getAvgXY] - x y
    set best ""
    set best_gap [expr {$gap - 2.0}]
    foreach leaf $leaf_nets {
      lassign $leaf leaf_net - location
      lassign $location - leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach || $leaf_net eq $net} continue
      if {[dict exists $added [$leaf_net getName]] && [dict get $added [$leaf_net getName]] >= 4} continue
      if {[dict get $leaf_gap [$leaf_net getName]] < $best_gap} {
        set best $leaf_net
        set best_gap [dict get $leaf_gap [$leaf_net getName]]
      }
    }
    if {$best eq ""} continue
    $clock_input disconnect
    $clock_input connect $best
    dict incr added [$best getName]
    lappend moves [list $clock_input $net $gap]
  }
  time_on_tree

  # take back the moves that brought a register no nearer the new reference
  set reference [reference_arrival]
  set kept 0
  foreach move $moves {
    lassign $move clock_input net gap
    if {[arrival_gap [get_pins [$clock_input getName]] $reference] < $gap} {
      incr kept
      continue
    }
    $clock_input disconnect
    $clock_input connect $net
  }
  time_on_tree

  # report the spread of the ungated port registers around the new reference
  set reference [reference_arrival]
  set after {}
  dict for {name inst} $port_registers {
    set clock_input [$inst findITerm CLK]
    if {![behind_gate $clock_input]} {
      lappend after [arrival_gap [get_pins [$clock_input getName]] $reference]
    }
  }
  puts [format "cts: %d port registers, %d behind clock gates, %d of %d moves kept, farthest %.1f ps from the reference at the worse corner, %.1f before" \
    [dict size $port_registers] $gated $kept [llength $moves] [tcl::mathfunc::max {*}$after] [tcl::mathfunc::max {*}$before]]
}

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

time_on_tree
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

time_on_tree
report_clock_skew
report_stage_timing cts
write_stage cts

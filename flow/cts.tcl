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

# Hang each SRAM on the register tree: a buffer of its own beside its clock pins, driven by
# the net that drives the nearest leaf buffer of the ungated tree, so that it is clocked with
# the registers of that leaf.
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
report_clock_skew
report_stage_timing cts_tree

# Repair slew and load, setup at the slow corner and hold at the fast one, with 10 ps of hold in
# hand for the routed wires.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage_timing cts
write_stage cts

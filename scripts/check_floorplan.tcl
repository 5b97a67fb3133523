# Floorplan check of a placed layout

# The layout comes as LAYOUT_DEF, the block as FLOW_DESIGN, and the block's floorplan script as
# FLOORPLAN_SCRIPT; the flow's own settings are read from flow/.
set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
set failures 0

proc fail {text} {
  global failures
  puts "check_floorplan: FAIL $text"
  incr failures
}
proc pass {text} {
  puts "check_floorplan: ok   $text"
}
proc stop {text} {
  puts "check_floorplan: FAIL $text"
  puts "check_floorplan: FAILED"
  exit 1
}

# Targets of the specification: outline, channels, pin edges and port counts by interface.
set target_utilization 0.62
set target_aspect 1.2
set target_channel 10.0
set max_placed_utilization 0.75
set tap_distance 30.0
set top_signal_layer 7
set supply_layers {M8 M9}
set edges {
  north {acc0_ acc1_}
  west {rd_}
  east {wr_}
  south {remap_ apb_ irq clk apb_clk rst_n apb_rst_n scan_}
}
set edge_ports {north 60 west 560 east 577 south 192}

# macros and facing pairs of each block: its banks, 8 staging macros and the dirty-line macro
set block_macros {
  demotion_engine {macros 41 pairs 20}
  demotion_engine_16 {macros 25 pairs 12}
}
foreach name {FLOW_DESIGN FLOORPLAN_SCRIPT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "set $name"
  }
}
set design $::env(FLOW_DESIGN)
set floorplan_script $::env(FLOORPLAN_SCRIPT)
if {![dict exists $block_macros $design]} {
  stop "no floorplan targets for the block $design"
}
set macro_count [dict get $block_macros $design macros]
set pair_count [dict get $block_macros $design pairs]

# read the flow's settings
proc setting {file name} {
  global project_dir
  set path [file join $project_dir $file]
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set $name (\\S+)$" $text -> value]} {
    stop "no setting $name in $file"
  }
  return $value
}
puts "check_floorplan: reading the flow's settings"
set signal_layers [setting flow/setup.tcl signal_layers]
set first_cell_area [setting $floorplan_script first_cell_area]
set flow_utilization [setting flow/floorplan_outline.tcl utilization]
set flow_aspect [setting flow/floorplan_outline.tcl aspect]
set flow_channel [setting flow/floorplan_outline.tcl channel]
set halo_x [setting flow/floorplan_taps.tcl halo_x]
set halo_y [setting flow/floorplan_taps.tcl halo_y]
foreach value [list $first_cell_area $flow_utilization $flow_aspect $flow_channel $halo_x $halo_y] {
  if {![string is double -strict $value]} {
    stop "setting $value is no number"
  }
}
if {![regexp {^M([0-9])-M([0-9])$} $signal_layers -> lowest highest]} {
  stop "signal layers $signal_layers not understood"
}

# flow settings against the targets
if {$highest > $top_signal_layer} {
  fail "signal layers $signal_layers reach above M$top_signal_layer"
} else {
  pass "signal layers $signal_layers"
}
if {abs($flow_utilization - $target_utilization) > 1e-6 || abs($flow_aspect - $target_aspect) > 1e-6} {
  fail "flow sizes the core at $flow_utilization and $flow_aspect:1"
} else {
  pass "flow sizes the core at $flow_utilization and $flow_aspect:1"
}
if {abs($flow_channel - $target_channel) > 1e-6} {
  fail "flow channel $flow_channel um"
}

# read the layout
if {![info exists ::env(LAYOUT_DEF)] || ![file readable $::env(LAYOUT_DEF)]} {
  stop "set LAYOUT_DEF to a readable DEF"
}
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
puts "check_floorplan: reading views"
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeram_256x64.lef fakeregfile_64x64.lef fakeregfile_128x64.lef] {
  if {[catch {read_lef $lefs/$lef} message]} {
    stop "cannot read $lef: $message"
  }
}
puts "check_floorplan: reading $::env(LAYOUT_DEF)"
if {[catch {read_def $::env(LAYOUT_DEF)} message]} {
  stop "cannot read $::env(LAYOUT_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "the DEF holds no design"
}
if {[$block getName] ne $design} {
  fail "the DEF holds [$block getName], not $design"
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {$core_width <= 0 || $core_height <= 0} {
  stop "no core area"
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > 0.01} {
  fail [format "core %.3f x %.3f um is %.3f:1, not %.1f:1" $core_width $core_height $aspect $target_aspect]
} else {
  pass [format "core %.3f x %.3f um, %.3f:1" $core_width $core_height $aspect]
}

# macros and cells, without fill and decap
set macros {}
set cells {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "check_floorplan: [llength $macros] macros, [llength $cells] cells"
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] macros, not $macro_count"
}

# starting and placed utilization
set core_area [expr {$core_width * $core_height}]
set start [expr {($first_cell_area + $macro_area) / $core_area}]
if {abs($start - $target_utilization) > 0.005} {
  fail [format "starting utilization %.1f%%, not %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
} else {
  pass [format "starting utilization %.1f%% of the first synthesis" [expr {100 * $start}]]
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
if {[llength $cells] == 0} {
  fail "no placed cells"
} elseif {$placed > $max_placed_utilization} {
  fail [format "placed utilization %.1f%% over %.0f%%" [expr {100 * $placed}] [expr {100 * $max_placed_utilization}]]
} else {
  pass [format "placed utilization %.1f%% (cells, taps and macros)" [expr {100 * $placed}]]
}

# macro orientation and place
set bad_orientation 0
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "[$inst getName] stands in $orient"
    incr bad_orientation
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
if {!$bad_orientation} {
  pass "every macro in R0 or MY"
}

# Pins lie on the left edge of a macro in R0 and on the right edge in MY. Paired macros of one
# kind face each other across exactly one channel; every other pin edge faces open space at
# least that wide.
proc pin_gap {inst macros} {
  set box [$inst getBBox]
  set nearest ""
  set gap 1e9
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[$inst getOrient] eq "MY"} {
      set distance [expr {[$other_box xMin] - [$box xMax]}]
    } else {
      set distance [expr {[$box xMin] - [$other_box xMax]}]
    }
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    return [list "" 1e9]
  }
  return [list $nearest [um $gap]]
}
set pairs 0
set narrow 0
foreach inst $macros {
  lassign [pin_gap $inst $macros] nearest gap
  if {$gap < $target_channel - 0.001} {
    fail [format "pins of [$inst getName] face [$nearest getName] across %.3f um" $gap]
    incr narrow
    continue
  }
  if {$nearest eq "" || [[$nearest getMaster] getName] ne [[$inst getMaster] getName]} continue
  lassign [pin_gap $nearest $macros] back
  if {$back eq $inst && [$inst getOrient] eq "MY" && [$nearest getOrient] eq "R0"} {
    if {$gap > $target_channel + 0.06} {
      fail [format "channel of %.3f um between [$inst getName] and [$nearest getName]" $gap]
    } else {
      incr pairs
    }
  }
}
if {$pairs != $pair_count} {
  fail "$pairs macro pairs with a $target_channel um channel, not $pair_count"
} elseif {!$narrow} {
  pass "$pair_count macro pairs face $target_channel um channels, and no pin edge faces less"
}

# keep-outs: no row and no cell within the halo of a macro
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list \
    [expr {[$box xMin] - [ord::microns_to_dbu $halo_x] + 1}] [expr {[$box yMin] - [ord::microns_to_dbu $halo_y] + 1}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $halo_x] - 1}] [expr {[$box yMax] + [ord::microns_to_dbu $halo_y] - 1}] \
    [$inst getName]]
}
proc inside_keep_out {box} {
  global keep_outs
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return $name
    }
  }
  return ""
}
set rows [$block getRows]
if {![llength $rows]} {
  fail "no rows"
}
set intruders 0
foreach row $rows {
  set name [inside_keep_out [$row getBBox]]
  if {$name ne ""} {
    fail "row [$row getName] lies within the keep-out of $name"
    incr intruders
  }
}
foreach inst $cells {
  set name [inside_keep_out [$inst getBBox]]
  if {$name ne ""} {
    incr intruders
    if {$intruders <= 10} {
      fail "cell [$inst getName] lies within the keep-out of $name"
    }
  }
}
if {!$intruders && [llength $rows]} {
  pass [format "rows and cells keep %.2f um beside and %.2f um above and below every macro" $halo_x $halo_y]
}

# taps: every row piece has taps no farther apart than the kit allows
set taps {}
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set untapped 0
foreach row $rows {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer $xs]
  if {![llength $xs]} {
    set worst inf
  } else {
    set worst [expr {max([um [expr {[lindex $xs 0] - [$box xMin]}]], [um [expr {[$box xMax] - [lindex $xs end]}]])}]
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
      set worst [expr {max($worst, [um [expr {($b - $a) / 2}]])}]
    }
  }
  if {$worst eq "inf" || $worst > $tap_distance} {
    incr untapped
    if {$untapped <= 10} {
      fail "row [$row getName] has a place $worst um from its nearest tap"
    }
  }
}
if {!$untapped && [llength $rows]} {
  pass "[llength $rows] row pieces, every place within $tap_distance um of a tap"
}

# pins: each on the edge of its interface, on a signal layer
set die [$block getDieArea]
set counted [dict create north 0 west 0 east 0 south 0]
set misplaced 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne [lindex $supply_layers end]} {
          fail "supply pin $name on [[$box getTechLayer] getName]"
        }
        incr supply_pins
      }
    }
    continue
  }
  set edge ""
  dict for {side prefixes} $edges {
    foreach prefix $prefixes {
      if {$name eq $prefix || ([string index $prefix end] eq "_" && [string match $prefix* $name])} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    fail "pin $name belongs to no interface"
    incr misplaced
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {![regexp {^M([0-9])$} $layer -> level] || $level > $top_signal_layer} {
        fail "pin $name on $layer"
        incr misplaced
      }
      set side ""
      if {[$box yMax] >= [$die yMax]} { set side north }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {$side ne $edge} {
        fail "pin $name lies on the [expr {$side eq {} ? {inside} : $side}] edge, not $edge"
        incr misplaced
      }
    }
  }
  if {!$shapes} {
    fail "pin $name is not placed"
    incr misplaced
    continue
  }
  dict incr counted $edge
}
dict for {side count} $counted {
  if {$count != [dict get $edge_ports $side]} {
    fail "$count pins of the $side interfaces, not [dict get $edge_ports $side]"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "[tcl::mathop::+ {*}[dict values $counted]] pins on the edges of their interfaces"
}
if {!$supply_pins} {
  fail "no supply pins"
} else {
  pass "$supply_pins supply pin shapes on [lindex $supply_layers end]"
}

# routing layers: signal wires up to M7, the supply mesh on M8 and M9
# Read the routed wires of signal nets from the DEF's NETS section, which the supply mesh is not in.
set high_wires 0
set wired_nets 0
set channel [open $::env(LAYOUT_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS [0-9]+ ;} $line]} {
      set in_nets 1
    }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {\+ ROUTED} $line]} {
    incr wired_nets
  }
  foreach {- level} [regexp -all -inline {(?:ROUTED|NEW) M([0-9])} $line] {
    if {$level > $top_signal_layer} {
      incr high_wires
    }
  }
}
close $channel
if {$high_wires} {
  fail "$high_wires signal wires above M$top_signal_layer"
} else {
  pass "no signal wire above M$top_signal_layer ($wired_nets nets routed)"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    fail "no supply net $supply"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $layers $layer]} {
      fail "$supply has no mesh on $layer"
    }
  }
  if {[dict exists $layers M8] && [dict exists $layers M9]} {
    pass "$supply mesh on [lsort [dict keys $layers]]"
  }
}

# Scan chains: each scan_in reaches its scan_out through scan flops of one clock, by their SI
# and QN pins with only buffers and inverters between, and every scan flop is on a chain.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a net through buffers and inverters to scan inputs and output ports.
proc scan_loads {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_faults 0
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain == 15 ? "apb_clk" : "clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    incr chain_faults
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain goes on to [llength $loads] scan inputs or ports after $length flops"
      incr chain_faults
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    set flop_clock [clock_port [[$object findITerm CLK] getNet]]
    if {$flop_clock ne $clock} {
      fail "[$object getName] on chain $chain is clocked from '$flop_clock', not $clock"
      incr chain_faults
      break
    }
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  incr chained $length
  if {$ended eq ""} continue
  if {$ended ne "scan_out\[$chain\]"} {
    fail "chain $chain ends on $ended"
    incr chain_faults
  } elseif {!$length} {
    fail "chain $chain holds no flop"
    incr chain_faults
  } elseif {[regexp {\.stage1(\[[0-9]+\])?\$} [$last getName]]} {
    fail "chain $chain ends on the first stage [$last getName]"
    incr chain_faults
  }
}
if {!$scan_flops} {
  fail "no scan flops"
} elseif {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops on the 16 chains"
} elseif {!$chain_faults} {
  pass "16 scan chains, 15 on clk and one on apb_clk, hold all $scan_flops scan flops"
}

# core period of the block's constraints against its design description
if {![info exists ::env(DESIGN_DESCRIPTION)] || ![file readable $::env(DESIGN_DESCRIPTION)]} {
  stop "set DESIGN_DESCRIPTION to the block's readable design description"
}
set description [open $::env(DESIGN_DESCRIPTION)]
set description_text [read $description]
close $description
if {![regexp {"port":\s*"clk",\s*"period_ns":\s*([0-9.]+)} $description_text -> description_period_ns]} {
  stop "no period_ns for clk in $::env(DESIGN_DESCRIPTION)"
}
set description_period [expr {1000.0 * $description_period_ns}]

# Read one library for the units only, then each mode's constraints in turn. The crossings of
# both modes are bounded by the core period, so both must carry it.
read_liberty [lindex [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_*.lib*] 0]
foreach mode {func shift} {
  set sdc [file join $project_dir constraints ${design}_$mode.sdc]
  unset -nocomplain ::core_period
  puts "check_floorplan: reading $sdc"
  if {[catch {read_sdc $sdc} message]} {
    stop "cannot read $sdc: $message"
  }
  if {![info exists ::core_period]} {
    fail "$sdc sets no core period"
    continue
  }
  set constraint_period $::core_period
  if {$mode eq "func"} {
    set constraint_period [get_property [get_clocks clk] period]
  }
  if {abs($constraint_period - $description_period) > 0.5} {
    fail "$mode constraints time clk at [format %g $constraint_period] ps, the design description at [format %g $description_period] ps"
  } else {
    pass "$mode constraints time clk at [format %g $constraint_period] ps, as the design description"
  }
}

if {$failures} {
  puts "check_floorplan: FAILED, $failures findings"
  exit 1
}
puts "check_floorplan: PASSED"

# Demotion engine scan chain order

# The chains are stitched by location before the clock tree, so neighbours on a chain often hang
# on leaves that split near the root, and hold repair pads their scan inputs. Once the tree is
# built, restitch them leaf by leaf in the tree's depth-first order, so that neighbours share a
# leaf or leaves that split late. Each flop still passes QN to the next SI.
set block [ord::get_db_block]

# spot synchronizer first stages
proc first_stage {inst} {
  return [regexp {\.stage1(\[[0-9]+\])?\$} [$inst getName]]
}

# match buffers and inverters
proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# measure centres and distances
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign [centre $a] a_x a_y
  lassign [centre $b] b_x b_y
  return [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}

# find a scan input's port net
proc chain_input {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "scan_reorder: [$net getName] from [$bterm getName] has [llength $loads] loads, not one"
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "SI"} {
      return $net
    }
    if {![is_buffer [$load getInst]]} {
      error "scan_reorder: [$bterm getName] reaches [[$load getInst] getName], not a scan input"
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
}

# Find the input of a scan output's port buffer, which moves to the new last flop. The buffers
# between it and the old last flop go, since they may take the chain from a functional inverter.
proc chain_output {bterm} {
  set driver [[[$bterm getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_reorder: [$bterm getName] is driven by [$driver getName], not by a buffer"
  }
  return [$driver findITerm A]
}

# order entries nearest first
proc nearest_first {entries x y} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_length 1e18
    set index 0
    foreach entry $entries {
      lassign $entry - entry_x entry_y
      set length [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
      if {$length < $best_length} {
        set best $index
        set best_length $length
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order $entry
    lassign $entry - x y
  }
  return $order
}

# Walk a tree depth first: each net gives its own flops, then its branches, each nearest first
# from where the order stands.
proc tree_order {net} {
  global order order_x order_y leaf_of
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [list $inst {*}[centre $inst]]
    } elseif {[string match ICG* $master]} {
      lappend branches [list [[$inst findITerm GCLK] getNet] {*}[centre $inst]]
    } elseif {[string match BUF* $master]} {
      lappend branches [list [[$inst findITerm Y] getNet] {*}[centre $inst]]
    }
  }
  foreach entry [nearest_first $flops $order_x $order_y] {
    lassign $entry inst order_x order_y
    lappend order $inst
    dict set leaf_of $inst $net
  }
  foreach entry [nearest_first $branches $order_x $order_y] {
    tree_order [lindex $entry 0]
  }
}

# order each clock's flops
proc clock_order {port} {
  global block order order_x order_y
  set bterm [$block findBTerm $port]
  set order {}
  lassign [centre $bterm] order_x order_y
  tree_order [$bterm getNet]
  return $order
}
set leaf_of {}
set core_flops [clock_order clk]
set register_flops [clock_order apb_clk]
puts "scan_reorder: [llength $core_flops] flops on clk, [llength $register_flops] on apb_clk, in tree order"

# check every flop is ordered
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach inst $scan_flops {
  if {![dict exists $leaf_of $inst]} {
    error "scan_reorder: [$inst getName] is on neither clock tree"
  }
}

# cut the core order evenly
set core_chains 15
set segments {}
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set flops [lrange $core_flops $first $last]
  set x [expr {[tcl::mathop::+ {*}[lmap inst $flops {lindex [centre $inst] 0}]] / [llength $flops]}]
  lappend segments [list $x $flops]
}

# pair segments with scan inputs
set ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend ports [list $chain [lindex [centre [$block findBTerm "scan_in\[$chain\]"]] 0]]
}
set chains {}
foreach segment [lsort -integer -index 0 $segments] port [lsort -integer -index 1 $ports] {
  dict set chains [lindex $port 0] [list clk [lindex $segment 1]]
}
set register_chain 15
dict set chains $register_chain [list apb_clk $register_flops]

# start each chain near its input
dict for {chain entry} $chains {
  lassign $entry clock flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_reorder: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set forward [expr {[distance $scan_in [lindex $flops 0]] + [distance [lindex $flops end] $scan_out]}]
  set backward [expr {[distance $scan_in [lindex $flops end]] + [distance [lindex $flops 0] $scan_out]}]
  if {$backward < $forward} {
    dict set chains $chain [list $clock [lreverse $flops]]
  }
}

# move first stages off chain ends
dict for {chain entry} $chains {
  lassign $entry clock flops
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [first_stage [lindex $flops $end]]} {
    incr end -1
  }
  if {$end != [llength $flops] - 1} {
    set moved [lrange $flops [expr {$end + 1}] end]
    set flops [concat [lrange $flops 0 [expr {$end - 1}]] $moved [list [lindex $flops $end]]]
    dict set chains $chain [list $clock $flops]
  }
}

# find the port links first
set inputs {}
set outputs {}
dict for {chain entry} $chains {
  dict set inputs $chain [chain_input [$block findBTerm "scan_in\[$chain\]"]]
  dict set outputs $chain [chain_output [$block findBTerm "scan_out\[$chain\]"]]
}

# take the old links off
set old_nets {}
foreach inst $scan_flops {
  set iterm [$inst findITerm SI]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
}
dict for {chain link} $outputs {
  lappend old_nets [[$link getNet] getName]
  $link disconnect
}

# stitch the new chains
dict for {chain entry} $chains {
  lassign $entry clock flops
  set previous [dict get $inputs $chain]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [dict get $outputs $chain] connect $previous
}

# remove buffers left unloaded
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_buffer $driver]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  drop_unloaded $input
}

# remove the old links' buffers
set buffers_before [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    drop_unloaded $net
  }
}
puts "scan_reorder: removed [expr {$buffers_before - [llength [$block getInsts]]}] buffers of the old links"

# check every scan input
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan_reorder: [$inst getName] is on no chain"
  }
}

# count links within a leaf
set links 0
set on_leaf 0
dict for {chain entry} $chains {
  lassign $entry clock flops
  foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    incr links
    if {[dict get $leaf_of $previous] eq [dict get $leaf_of $inst]} {
      incr on_leaf
    }
  }
}
puts "scan_reorder: $on_leaf of $links links between flops of one leaf"

# write the chain file
set chain_file $build_dir/scan_chains.txt
set channel [open $chain_file w]
puts $channel "# Scan chains of $design, generated by flow/scan_reorder.tcl"
puts $channel "# Every flop takes the chain on SI and passes QN, its stored bit inverted, to the next"
puts $channel "# flop or to scan_out, so each flop inverts; the buffers between them do not."
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $entry clock flops
  puts $channel "# chain $chain: $clock, scan_in\[$chain\] to scan_out\[$chain\], [llength $flops] flops"
}
puts $channel [join {chain clock position instance input output inverted} "\t"]
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $entry clock flops
  set position 0
  foreach inst $flops {
    puts $channel [join [list $chain $clock $position [string map {\\ {}} [$inst getName]] SI QN 1] "\t"]
    incr position
  }
}
close $channel

# report the chains
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $entry clock flops
  puts "scan_reorder: chain $chain on $clock, [llength $flops] flops, ends on [[lindex $flops end] getName]"
}
puts "scan_reorder: wrote $chain_file"

# estimate the new nets
estimate_parasitics -placement

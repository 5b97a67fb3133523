# Demotion engine scan chains

# Each scan flop passes QN, its stored bit inverted, to the next one's SI, so every stage of a
# chain inverts. The placement's chains go to scan_chains_placed.txt; the clock tree stage stitches
# them again and writes scan_chains.txt, which the shift simulation reads.
set block [ord::get_db_block]
set core_chains 15
set register_chain 15
set chain_file $build_dir/scan_chains_placed.txt

# Find the clock port of a clock net through buffers, inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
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

# first stages of synchronizers, on which no chain may end
proc first_stage {inst} {
  return [regexp {\.stage1(\[[0-9]+\])?\$} [$inst getName]]
}

# sort the scan flops into the two clock domains
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $port {
    clk { lappend core_flops $entry }
    apb_clk { lappend register_flops $entry }
    default { error "scan_stitch: [$inst getName] is clocked from '$port', not from clk or apb_clk" }
  }
}
puts "scan_stitch: [llength $core_flops] flops on clk, [llength $register_flops] on apb_clk"

# Order a group of flops as a U from the south edge: up the west half in bands, back down the
# east half, each band in alternate directions, so that both ends lie near the south pins.
set band [expr {round(10 * 0.27 * [$block getDbUnitsPerMicron])}]
proc band_order {entries descending} {
  global band
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
  }
  set order {}
  set east 0
  foreach key [lsort -integer [expr {$descending ? "-decreasing" : "-increasing"}] [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}
proc u_order {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set west [band_order [lrange $entries 0 [expr {$half - 1}]] 0]
  set east [band_order [lrange $entries $half end] 1]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# Cut the core flops into vertical strips of equal count, one chain each.
set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [list clk [u_order [lrange $core_flops $first $last]]]
}
dict set chains $register_chain [list apb_clk [u_order $register_flops]]

# Move a first stage off the end of a chain.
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

# Take the tie and its buffers off a scan output, which the RTL holds low.
proc drop_undriving {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} return
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_undriving $input
  }
}

# stitch each chain from scan_in to scan_out
dict for {chain entry} $chains {
  lassign $entry clock flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  drop_undriving $old
  $scan_out connect $previous
}

# Every scan input is now on a chain.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] is on no chain"
  }
}

# write the chains, scan input first
set channel [open $chain_file w]
puts $channel "# Scan chains of $design, generated by flow/scan_stitch.tcl"
puts $channel "# Every flop takes the chain on SI and passes QN, its stored bit inverted, to the next"
puts $channel "# flop or to scan_out, so each flop inverts; the buffers between them do not."
dict for {chain entry} $chains {
  lassign $entry clock flops
  puts $channel "# chain $chain: $clock, scan_in\[$chain\] to scan_out\[$chain\], [llength $flops] flops"
}
puts $channel [join {chain clock position instance input output inverted} "\t"]
dict for {chain entry} $chains {
  lassign $entry clock flops
  set position 0
  foreach inst $flops {
    puts $channel [join [list $chain $clock $position [string map {\\ {}} [$inst getName]] SI QN 1] "\t"]
    incr position
  }
}
close $channel

dict for {chain entry} $chains {
  lassign $entry clock flops
  puts "scan_stitch: chain $chain on $clock, [llength $flops] flops, ends on [[lindex $flops end] getName]"
}
puts "scan_stitch: wrote $chain_file"

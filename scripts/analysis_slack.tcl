# Setup slack of the routed layout

set analysis_name analysis_slack
source [file join [file dirname [file normalize [info script]]] analysis_setup.tcl]
set rvt_slack [expr {[info exists ::env(RVT_SLACK_PS)] ? $::env(RVT_SLACK_PS) : 100}]
read_routed_layout
set block [ord::get_db_block]

set setup_worst [worst_slack -max -corner slow]
set hold_worst [worst_slack -min -corner fast]
puts [format "%s: setup worst %.1f ps (slow), hold worst %.1f ps (fast)" $analysis_name $setup_worst $hold_worst]

# Write each endpoint with its setup slack. Of the two corners the slow one gives the worst.
set endpoints [sta::endpoints]
if {![llength $endpoints]} {
  fail "no timing endpoints"
}
set channel [open_output slack_endpoints.tsv]
puts $channel [join {endpoint kind setup_slack_ps} "\t"]
set before {}
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  dict set before [get_full_name $pin] $slack
  puts $channel [join [list [get_full_name $pin] [endpoint_kind $pin] $slack] "\t"]
}
close $channel
puts "$analysis_name: [llength $endpoints] endpoints written"

# Worst setup slack through any pin of each cell, and whether the cell drives a clock.
set cell_slack {}
set clock_cells {}
foreach pin [get_pins -hierarchical *] {
  set name [get_full_name $pin]
  set cell [string range $name 0 [expr {[string last / $name] - 1}]]
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && (![dict exists $cell_slack $cell] || $slack < [dict get $cell_slack $cell])} {
    dict set cell_slack $cell $slack
  }
  if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
    dict set clock_cells $cell 1
  }
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# write every cell of the layout, fill and taps too
set dbu [$block getDbUnitsPerMicron]
set channel [open_output slack_cells.tsv]
puts $channel [join {instance master type area_um2 clock register setup_slack_ps} "\t"]
set candidates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set clock [dict exists $clock_cells $name]
  set register [dict exists $registers $name]
  set slack -
  if {[dict exists $cell_slack $name]} {
    set slack [dict get $cell_slack $name]
  }
  puts $channel [join [list $name [$master getName] [$master getType] [format %.5f $area] $clock $register $slack] "\t"]

  # Cells with an RVT twin whose every pin keeps the slack in hand, outside the clock network
  # and the spare cells, which keep their threshold for later fixes. Cells that the layout holds
  # (the AXI outputs' port buffers) keep their master too.
  if {[$master getType] ne "CORE" || $clock || $slack eq "-" || $slack <= $rvt_slack} continue
  if {[string match spare_* $name] || [$inst isDoNotTouch]} continue
  set twin [rvt_twin [$master getName]]
  if {$twin ne ""} {
    lappend candidates [list $name [$master getName] $twin]
  }
}
close $channel
puts "$analysis_name: [llength [$block getInsts]] cells written"

# area of every master that the libraries offer, to price resized cells against synthesis
set channel [open_output slack_masters.tsv]
puts $channel [join {master type area_um2} "\t"]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    puts $channel [join [list [$master getName] [$master getType] \
      [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]] "\t"]
  }
}
close $channel

# list the candidates
set channel [open_output rvt_candidates.tsv]
puts $channel [join {instance master rvt_master} "\t"]
foreach candidate $candidates {
  puts $channel [join $candidate "\t"]
}
close $channel
puts "$analysis_name: [llength $candidates] cells above $rvt_slack ps of setup slack could take RVT"

# Swap every candidate to RVT, then take back the swapped cells on the worst path of each endpoint
# that falls below 10 ps or below its slack before, round by round. Where a round takes back none,
# the endpoint's whole fan-in cone goes back.
read_rvt_cells
set swapped {}
foreach candidate $candidates {
  lassign $candidate name master twin
  if {[get_lib_cells -quiet */$twin] eq ""} {
    fail "the RVT libraries have no $twin"
  }
  replace_cell [get_cells $name] $twin
  dict set swapped $name $master
}
set first_worst [worst_slack -max -corner slow]
set first_failing -1
proc take_back {cells} {
  global swapped
  set count 0
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $swapped $name]} {
      replace_cell $cell [dict get $swapped $name]
      dict unset swapped $name
      incr count
    }
  }
  return $count
}
for {set round 1} {$round <= 40} {incr round} {
  set failing {}
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} continue
    set limit [expr {min(10.0, [dict get $before [get_full_name $pin]])}]
    if {$slack < $limit} {
      lappend failing $pin
    }
  }
  if {$first_failing < 0} {
    set first_failing [llength $failing]
  }
  if {![llength $failing]} {
    set rounds [expr {$round - 1}]
    break
  }
  set taken 0
  foreach pin $failing {
    set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path_end eq ""} {
      puts "$analysis_name: no path to [get_full_name $pin] ([endpoint_kind $pin], slack [get_property $pin slack_max])"
      continue
    }
    set cells {}
    foreach point [get_property $path_end points] {
      set point_pin [$point pin]
      if {![get_property $point_pin is_port]} {
        lappend cells [get_cells -of_objects $point_pin]
      }
    }
    incr taken [take_back $cells]
  }
  if {!$taken} {
    foreach pin $failing {
      incr taken [take_back [get_fanin -to $pin -flat -only_cells]]
    }
  }
  puts "$analysis_name: round $round, [llength $failing] endpoints below their limit, $taken cells taken back"
}
if {[llength $failing]} {
  fail "[llength $failing] endpoints still below their limit after taking cells back"
}

set hold_failing 0
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < 0} {
    incr hold_failing
  }
}

set channel [open_output rvt_kept.tsv]
puts $channel [join {instance master rvt_master} "\t"]
dict for {name master} $swapped {
  puts $channel [join [list $name $master [rvt_twin $master]] "\t"]
}
close $channel
set channel [open_output slack_rvt.tsv]
puts $channel [join {figure value} "\t"]
puts $channel "threshold_ps\t$rvt_slack"
puts $channel "candidates\t[llength $candidates]"
puts $channel "setup_worst_all_swapped_ps\t$first_worst"
puts $channel "endpoints_below_limit_all_swapped\t$first_failing"
puts $channel "rounds\t$rounds"
puts $channel "kept\t[dict size $swapped]"
puts $channel "setup_worst_before_ps\t$setup_worst"
puts $channel "setup_worst_after_ps\t[worst_slack -max -corner slow]"
puts $channel "hold_worst_before_ps\t$hold_worst"
puts $channel "hold_worst_after_ps\t[worst_slack -min -corner fast]"
puts $channel "hold_endpoints_failing_after\t$hold_failing"
close $channel
puts [format "%s: %d of %d candidates kept RVT, setup worst %.1f ps (slow), hold worst %.1f ps (fast)" $analysis_name \
  [dict size $swapped] [llength $candidates] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

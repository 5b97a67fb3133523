# Hold cells taken out of the routed layout, as a what-if

set analysis_name analysis_recovery
source [file join [file dirname [file normalize [info script]]] analysis_setup.tcl]
require_env {REMOVABLE}
require_file $::env(REMOVABLE)
read_routed_layout
set hold_margin 10

# the cells that the estimate would take out
set channel [open $::env(REMOVABLE)]
gets $channel header
if {$header ne [join {instance chain cause} "\t"]} {
  fail "$::env(REMOVABLE) has the header '$header'"
}
set listed {}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    fail "$::env(REMOVABLE) line $line_number can't be parsed: $line"
  }
  set cell [get_cells -quiet [lindex $fields 0]]
  if {[llength $cell] != 1} {
    fail "$::env(REMOVABLE) names [lindex $fields 0], which this layout does not hold"
  }
  lappend listed $cell
}
close $channel
puts "$analysis_name: [llength $listed] hold cells listed"

set before_setup [worst_slack -max -corner slow]
set before_fast [worst_slack -min -corner fast]
set before_slow [worst_slack -min -corner slow]
set endpoints [sta::endpoints]
set before {}
foreach pin $endpoints {
  dict set before [get_full_name $pin] [get_property $pin slack_min]
}

# which listed cells feed each endpoint
set feeds {}
foreach cell $listed {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach end [get_fanout -from $output -endpoints_only -flat] {
    dict lappend feeds [get_full_name $end] [get_full_name $cell]
  }
}

# Take them all out and time again. The nets that join lose their routed wires and are estimated.
# An empty list must not reach remove_buffers, which then takes out every buffer of the design.
if {[llength $listed]} {
  remove_buffers $listed
}
set failing {}
set below_zero 0
foreach pin $endpoints {
  set name [get_full_name $pin]
  set slack [get_property $pin slack_min]
  if {$slack eq "INF"} continue
  if {$slack < 0} {
    incr below_zero
  }
  if {$slack < min($hold_margin, [dict get $before $name])} {
    lappend failing $name
  }
}

# Keep the cells that feed an endpoint below its limit, and let the others go.
set keep {}
foreach name $failing {
  if {[dict exists $feeds $name]} {
    foreach cell [dict get $feeds $name] {
      dict set keep $cell 1
    }
  }
}
set channel [open_output recovery_hold.tsv]
puts $channel [join {figure value} "\t"]
puts $channel "listed\t[llength $listed]"
puts $channel "kept_for_margin\t[dict size $keep]"
puts $channel "setup_worst_before_ps\t$before_setup"
puts $channel "setup_worst_after_ps\t[worst_slack -max -corner slow]"
puts $channel "hold_worst_fast_before_ps\t$before_fast"
puts $channel "hold_worst_fast_after_ps\t[worst_slack -min -corner fast]"
puts $channel "hold_worst_slow_before_ps\t$before_slow"
puts $channel "hold_worst_slow_after_ps\t[worst_slack -min -corner slow]"
puts $channel "endpoints_below_limit\t[llength $failing]"
puts $channel "endpoints_below_zero\t$below_zero"
close $channel
set channel [open_output recovery_hold_kept.tsv]
puts $channel "instance"
foreach cell [dict keys $keep] {
  puts $channel $cell
}
close $channel
puts [format "%s: %d taken out, hold worst %.1f ps (fast), %d endpoints below their limit, %d of the cells stay for them" \
  $analysis_name [llength $listed] [worst_slack -min -corner fast] [llength $failing] [dict size $keep]]

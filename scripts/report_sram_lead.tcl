# SRAM clock lead by bank group at a layout stage

# BUILD_DIR holds the stage's database (LEAD_STAGE, cts by default), timed on placement parasitics
# with the flow's clock wire estimate at one corner (LEAD_CORNER, fast by default). The lead of an
# SRAM clock pin is the mean early arrival of the registers that drive the macro's inputs less the
# pin's own arrival.
set ::env(FLOW_CORNER) [expr {[info exists ::env(LEAD_CORNER)] ? $::env(LEAD_CORNER) : "fast"}]
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set stage [expr {[info exists ::env(LEAD_STAGE)] ? $::env(LEAD_STAGE) : "cts"}]
set ::clock_tree_built 1
read_stage $stage
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# Name a macro's group as the analysis tables do: banks by pair, the regfiles by kind.
proc macro_group {macro} {
  if {[regexp {g_bank\\?\[(\d+)\\?\]} [$macro getName] -> bank]} {
    set first [expr {$bank - $bank % 2}]
    return [format "banks %02d-%02d" $first [expr {$first + 1}]]
  }
  return "[[$macro getMaster] getName]"
}

set groups [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set inputs {}
  set clock_pins {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend clock_pins [get_pins [$iterm getName]]
    } else {
      lappend inputs [get_pins [$iterm getName]]
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
    if {[llength $clock_pin] == 1} {
      lappend arrivals [get_property $clock_pin arrival_min_rise]
    }
  }
  if {![llength $arrivals] || ![llength $clock_pins]} {
    error "report_sram_lead: [$macro getName] has no register at its inputs or no clock pin"
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_min_rise]
    dict lappend groups [macro_group $macro] [list [expr {$register_arrival - $arrival}] $arrival \
      [get_property $pin slew_max]]
  }
}

puts "report_sram_lead: $stage stage of $build_dir, $::env(FLOW_CORNER) corner, placement parasitics"
puts [format "%-22s %5s %9s %9s %9s %9s" group pins "clock ps" "lead ps" "min ps" "slew ps"]
foreach group [lsort [dict keys $groups]] {
  set rows [dict get $groups $group]
  set leads [lmap row $rows {lindex $row 0}]
  set clocks [lmap row $rows {lindex $row 1}]
  set slews [lmap row $rows {lindex $row 2}]
  puts [format "%-22s %5d %9.1f %9.1f %9.1f %9.1f" $group [llength $rows] \
    [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
    [lindex [lsort -real $leads] 0] [lindex [lsort -real $slews] end]]
}

# Clock tree what-if: rd_* capture registers clocked ahead of the mean

# BUILD_DIR holds the clock tree stage to change; the changed stage is written back there, so run
# this on a copy of the build folder. WHATIF_LEVELS is how many tree levels the leaves move up.
# Arrivals are of the one corner loaded, so run it with FLOW_CORNER set, once for each corner.
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set ::clock_tree_built 1
read_stage cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set levels [expr {[info exists ::env(WHATIF_LEVELS)] ? $::env(WHATIF_LEVELS) : 1}]

# find the registers that capture the rd_* inputs
set capture {}
foreach pin [get_fanout -from [get_ports rd_*] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential]} {
    dict set capture [get_full_name $cell] 1
  }
}
puts "whatif_rd_clock: [dict size $capture] capture registers"
if {![dict size $capture]} {
  error "whatif_rd_clock: no register captures an rd_* input"
}

# Report the mean early arrival of the capture registers against that of all registers.
proc arrival_report {label capture} {
  foreach corner $::corners {
    set all {}
    set own {}
    foreach pin [all_registers -clock_pins -rise_clock clk] {
      set arrival [get_property $pin arrival_min_rise]
      lappend all $arrival
      if {[dict exists $capture [get_full_name [get_cells -of_objects $pin]]]} {
        lappend own $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set own [lsort -real $own]
    puts [format "whatif_rd_clock: %s, %s: capture registers %.1f to %.1f ps, mean %.1f ps, all registers' mean %.1f ps" \
      $label $corner [lindex $own 0] [lindex $own end] [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] $mean]
  }
}
arrival_report before $capture

# Give the capture registers of each leaf a buffer of their own, of the leaf's cell and beside it,
# driven from the net the asked number of levels above the leaf's input.
set moved 0
set leaves {}
foreach register [dict keys $capture] {
  set clock_pin [[$block findInst $register] findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict lappend leaves [$driver getInst] $clock_pin
  }
}
set branch 0
dict for {leaf pins} $leaves {
  set net [[$leaf findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set upper_driver [$net getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} break
    set net [[[$upper_driver getInst] findITerm A] getNet]
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  set box [$leaf getBBox]
  insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [lmap pin $pins {get_pins [$pin getName]}] \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name clkbuf_rd_capture_$branch -net_name clk_rd_capture_$branch
  incr branch
  incr moved [llength $pins]
}
detailed_placement
puts "whatif_rd_clock: $moved capture registers of [dict size $leaves] leaves on $branch buffers of their own, $levels levels up"
estimate_parasitics -placement
arrival_report after $capture
write_stage cts

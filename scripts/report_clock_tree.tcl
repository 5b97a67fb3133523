# Core clock tree at a layout stage

proc fail {message} {
  puts "report_clock_tree: FAIL $message"
  exit 1
}

# BUILD_DIR holds the stage's database (TREE_STAGE, cts or global_route), timed at one corner
# (TREE_CORNER, slow or fast). An arrival is midway between the early and the late one, as the
# port budgets take it.
foreach name {BUILD_DIR TREE_STAGE TREE_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set stage $::env(TREE_STAGE)
if {$stage ni {cts global_route}} {
  fail "TREE_STAGE must be cts or global_route, not $stage"
}
set ::env(FLOW_CORNER) $::env(TREE_CORNER)
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set_thread_count [expr {min([info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4, 4)}]
set layout_file $build_dir/$stage.odb
if {![file isfile $layout_file] || [file size $layout_file] == 0} {
  fail "missing or empty layout $layout_file"
}

# Estimate the wires as the stage does, and read the constraints again over them.
proc estimate_wires {} {
  global stage
  set_propagated_clock [all_clocks]
  if {$stage eq "global_route"} {
    estimate_parasitics -global_routing
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
set ::clock_tree_built 1
read_layout $layout_file
read_constraints
estimate_wires
read_constraints
estimate_wires

# collect the core clock's register pins, without macros and clock gates
set arrivals [dict create]
set slews [dict create]
proc note_slew {kind pin} {
  global slews
  set slew [get_property $pin slew_max]
  if {![dict exists $slews $kind] || $slew > [lindex [dict get $slews $kind] 0]} {
    dict set slews $kind [list $slew [get_full_name $pin]]
  }
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} continue
  note_slew registers $pin
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $late < -1e9} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict set arrivals [get_full_name [get_cells -of_objects $pin]] [expr {($early + $late) / 2.0}]
}
if {[dict size $arrivals] < 1000} {
  fail "only [dict size $arrivals] registers on clk in $layout_file"
}

# take the worst slew of each kind of clock pin
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind "macros"
    set inputs {clk wclk rclk}
  } elseif {[string match ICG* $master]} {
    set kind "clock gates"
    set inputs {CLK}
  } elseif {[string match clkbuf* [$inst getName]]} {
    set kind "tree buffers"
    set inputs {A}
  } else {
    continue
  }
  foreach input $inputs {
    set iterm [$inst findITerm $input]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      note_slew $kind [get_pins [$iterm getName]]
    }
  }
}

set values [lsort -real [dict values $arrivals]]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "report_clock_tree: %s stage, %s corner, %d registers on clk, insertion min %.1f mean %.1f max %.1f ps" \
  $stage $::env(TREE_CORNER) [llength $values] [lindex $values 0] $mean [lindex $values end]]
foreach kind {registers "clock gates" macros "tree buffers"} {
  if {![dict exists $slews $kind]} {
    fail "no clock pins of $kind"
  }
  lassign [dict get $slews $kind] slew pin
  puts [format "report_clock_tree: worst clock slew at %s %.1f ps, %s" $kind $slew $pin]
}

# Find the registers on each interface's port paths by connectivity: the first registers after
# an input port and the last registers before an output port.
set interfaces {
  "lanes in"        in  {acc0_valid acc0_frame* acc0_line* acc0_write acc1_valid acc1_frame* acc1_line* acc1_write}
  "lanes out"       out {acc0_ready acc1_ready}
  "AXI read in"     in  {rd_arready rd_rvalid rd_rdata* rd_rresp* rd_rlast}
  "AXI read out"    out {rd_arvalid rd_araddr* rd_arlen* rd_rready}
  "AXI write in"    in  {wr_awready wr_wready wr_bvalid wr_bresp*}
  "AXI write out"   out {wr_awvalid wr_awaddr* wr_awlen* wr_wvalid wr_wdata* wr_wlast wr_bready}
  "remap in"        in  {remap_ready}
  "remap out"       out {remap_valid remap_data*}
}
set list_file [expr {[info exists ::env(TREE_LIST)] ? $::env(TREE_LIST) : ""}]
if {$list_file ne ""} {
  set listing [open $list_file w]
}
set skew 0.0
set skew_register ""
puts [format "%-16s %9s %9s %9s" interface registers "min ps" "max ps"]
foreach {interface direction patterns} $interfaces {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    fail "no ports of $interface"
  }
  if {$direction eq "in"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set registers [lsort -unique [lmap pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    expr {[dict exists $arrivals $name] ? $name : [continue]}
  }]]
  if {[llength $registers] == 0} {
    fail "no register on the port paths of $interface"
  }
  set offsets [lsort -real [lmap name $registers {expr {[dict get $arrivals $name] - $mean}}]]
  puts [format "%-16s %9d %+9.1f %+9.1f" $interface [llength $registers] [lindex $offsets 0] [lindex $offsets end]]
  foreach name $registers {
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) > $skew} {
      set skew [expr {abs($offset)}]
      set skew_register $name
    }
    if {$list_file ne ""} {
      puts $listing [format "%s\t%s\t%.1f" $interface $name $offset]
    }
  }
}
if {$list_file ne ""} {
  close $listing
}
puts [format "report_clock_tree: port-register skew %.1f ps at %s" $skew $skew_register]

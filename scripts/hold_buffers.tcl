# Hold buffers by endpoint class

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "route"}]
set table_file $::env(HOLD_TABLE)
set ::clock_tree_built 1
read_stage $stage
set_propagated_clock [all_clocks]
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# Follow a hold buffer's output through further buffers and inverters to the pins that end the chain.
proc final_loads {inst} {
  set loads {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo inst]
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold $load] || [regexp {^(BUF|INV)x} [[$load getMaster] getName]]} {
        lappend todo $load
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

# Walk back from a chain's first buffer past buffers and inverters to the port or gate that starts it.
proc from_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# Name the class of one final load.
proc load_class {load} {
  if {[string match *dbBTerm* $load]} {
    return "output port"
  }
  set inst [$load getInst]
  set master [[$inst getMaster] getName]
  set pin [[$load getMTerm] getName]
  if {[$inst getMaster] ne "" && [[$inst getMaster] isBlock]} {
    if {[regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] - bank]} {
      return "state SRAM bank $bank"
    }
    return "$master input"
  }
  if {[string match SDFH* $master]} {
    return [expr {$pin eq "SI" ? "scan input" : "flop $pin input"}]
  }
  if {[string match ICG* $master]} {
    return "clock gate $pin"
  }
  return "logic $master/$pin"
}

# Class of a chain by its final loads, the most telling class first.
proc chain_class {loads} {
  set classes [lsort -unique [lmap load $loads {load_class $load}]]
  foreach kind {{state SRAM} fakeregfile output {scan input} {flop D}} {
    set match [lsearch -inline -glob $classes "$kind*"]
    if {$match ne ""} {
      return $match
    }
  }
  return [lindex $classes 0]
}

# Delay of one buffer at the fast corner, input to output, early arrivals.
proc buffer_delay {inst} {
  set in [get_property [get_pins [[$inst findITerm A] getName]] arrival_min_rise]
  set out [get_property [get_pins [[$inst findITerm Y] getName]] arrival_min_rise]
  if {$in eq "" || $out eq ""} {
    return 0.0
  }
  return [expr {$out - $in}]
}

# Classify every hold buffer by its chain's final loads. A chain that ends on several kinds of
# pin takes the kind with the largest hold need: macro inputs, output ports, scan inputs, flops.
set count {}
set endpoints {}
set delay {}
set banks {}
set masters {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set loads [final_loads $inst]
  set class [chain_class $loads]
  if {[regexp {^state SRAM bank ([0-9]+)} $class - bank]} {
    dict incr banks $bank 1
    set class "state SRAM inputs"
  }
  if {[from_port $inst]} {
    set class "input port to $class"
  }
  dict incr count $class 1
  foreach load $loads {
    set kind [load_class $load]
    if {[regexp {^state SRAM} $kind]} {
      set kind "state SRAM inputs"
    }
    if {[string match "*$kind" $class]} {
      dict set endpoints $class [$load getName] 1
    }
  }
  if {![dict exists $delay $class]} {
    dict set delay $class 0.0
  }
  dict set delay $class [expr {[dict get $delay $class] + [buffer_delay $inst]}]
  dict incr masters [[$inst getMaster] getName] 1
}
if {!$total} {
  error "hold_buffers: no hold buffers in $stage.odb"
}

# write the table, largest class first
set rows {}
dict for {class number} $count {
  set ends [expr {[dict exists $endpoints $class] ? [dict size [dict get $endpoints $class]] : 0}]
  lappend rows [list $class $number $ends [expr {[dict get $delay $class] / $number}]]
}
set channel [open $table_file w]
puts $channel [format "# hold buffers of %s.odb by the class of the loads at the end of their chain" $stage]
puts $channel [format "# written by scripts/hold_buffers.tcl; delay is the mean per buffer at the fast corner, in ps"]
puts $channel [join {class buffers load_pins mean_delay_ps} "\t"]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row class number ends mean
  puts $channel [format "%s\t%d\t%d\t%.1f" $class $number $ends $mean]
}
puts $channel [format "all\t%d\t-\t-" $total]
puts $channel "# state SRAM inputs by bank"
foreach bank [lsort -integer [dict keys $banks]] {
  puts $channel [format "bank %d\t%d" $bank [dict get $banks $bank]]
}
puts $channel "# cells"
dict for {master number} $masters {
  puts $channel [format "%s\t%d" $master $number]
}
close $channel
puts "hold_buffers: $total hold buffers in $stage.odb, table in $table_file"

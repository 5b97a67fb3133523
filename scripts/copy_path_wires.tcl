# Copy path wire length and congestion of a placed layout

# BUILD_DIR holds place.odb. The copy path is every net on a staging macro's data pin, and every
# net on an rd_rdata or wr_wdata port; its length is the sum of the nets' bounding boxes. A global
# route of the placed cells, with the routing stage's layer adjustments, gives the congestion.
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
read_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc net_box_length {net} {
  set x_min 1e18
  set y_min 1e18
  set x_max -1e18
  set y_max -1e18
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  if {$x_max < $x_min} {
    return 0
  }
  return [ord::dbu_to_microns [expr {$x_max - $x_min + $y_max - $y_min}]]
}

# collect the copy path's nets by kind
set kinds [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[string match wdata_in* $pin]} {
      dict set kinds [$net getName] "staging write data"
    } elseif {[string match rdata_out* $pin]} {
      dict set kinds [$net getName] "staging read data"
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[string match rd_rdata* [$bterm getName]]} {
    dict set kinds [$net getName] "rd_rdata ports"
  } elseif {[string match wr_wdata* [$bterm getName]]} {
    dict set kinds [$net getName] "wr_wdata ports"
  }
}

# sum by kind
set totals [dict create]
set counts [dict create]
dict for {name kind} $kinds {
  dict incr counts $kind
  dict set totals $kind [expr {([dict exists $totals $kind] ? [dict get $totals $kind] : 0) + [net_box_length [$block findNet $name]]}]
}
set all 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set all [expr {$all + [net_box_length $net]}]
}
set copy_total 0.0
dict for {kind length} $totals {
  puts [format "copy_path_wires: %-20s %5d nets %10.0f um" $kind [dict get $counts $kind] $length]
  set copy_total [expr {$copy_total + $length}]
}
puts [format "copy_path_wires: copy path %.0f um of %.0f um over all signal nets" $copy_total $all]

# global route of the placed cells
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $build_dir/copy_path_wires.congestion.rpt -allow_congestion
report_wire_length -global_route -summary

# Demotion engine spare cells

# Spare gates and scan flops for metal-only fixes, in small clusters on a grid over the core, so
# that every unit has some within reach. The place stage sources this after the first global
# placement and before the scan chains are stitched, which take the spare flops too. The spares
# stay FIRM through the second global placement, and the place stage frees them for legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of one cluster, each with the inputs that tie high. The other inputs tie low, so that a
# gate passes its first input, inverted or not, once that pin alone is reconnected. A flop ties
# only D low: its clock, scan enable and scan input join the core's. The flops are all of the
# smallest size, since repair sizes them by their chains' timing like any other scan flop.
set spare_cells {
  INVx1_ASAP7_75t_L {}
  INVx4_ASAP7_75t_L {}
  BUFx2_ASAP7_75t_L {}
  BUFx4_ASAP7_75t_L {}
  NAND2x1_ASAP7_75t_L {A B}
  NOR2x1_ASAP7_75t_L {}
  AOI21x1_ASAP7_75t_L {A1 A2}
  OAI21x1_ASAP7_75t_L {B}
  AO32x1_ASAP7_75t_L {A1 A2 A3}
  XOR2x2_ASAP7_75t_L {}
  SDFHx1_ASAP7_75t_L {}
  SDFHx1_ASAP7_75t_L {}
}
set tie_high TIEHIx1_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L

# Find the row piece that holds a point.
proc row_at {x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

# cluster width, in the two rows that it takes
set cluster_width 0
foreach {name high_pins} [concat $tie_high {{}} $tie_low {{}} $spare_cells] {
  incr cluster_width [[[ord::get_db] findMaster $name] getWidth]
}
set half_width [expr {$cluster_width / 2}]

# Give each window of the grid one cluster, nearest its centre on a row piece that holds half a
# cluster. Windows of a fifth of the core height are centred on the bank rows, the side columns
# and the corridor, so a window over a channel finds the channel's rows nearest its centre.
# The grid scales with the block: 12 columns for the 32-bank engine's 79,000 cells, and 9 for the
# derivative's 56,000, in a core of the same shape.
set grid_columns [expr {$design eq "demotion_engine_16" ? 9 : 12}]
set grid_rows 5
set core [$block getCoreArea]
set window_width [expr {([$core xMax] - [$core xMin]) / $grid_columns}]
set window_height [expr {([$core yMax] - [$core yMin]) / $grid_rows}]
set least_spacing [expr {$window_width / 2}]
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
set sites {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set grid_column 0} {$grid_column < $grid_columns} {incr grid_column} {
    set left [expr {[$core xMin] + $grid_column * $window_width}]
    set bottom [expr {[$core yMin] + $grid_row * $window_height}]
    set right [expr {$left + $window_width}]
    set top [expr {$bottom + $window_height}]
    set centre_x [expr {($left + $right) / 2}]
    set centre_y [expr {($bottom + $top) / 2}]
    set best ""
    set best_distance 1e18
    foreach box $rows {
      set y [$box yMin]
      if {$y < $bottom || $y >= $top} continue
      set start [expr {max([$box xMin], $left)}]
      set end [expr {min([$box xMax], $right)}]
      if {$end - $start < $half_width} continue
      set x [expr {min(max($centre_x, $start + $half_width / 2), $end - $half_width / 2)}]
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y $grid_column $grid_row]
      }
    }
    if {$best eq ""} continue

    # skip a place next to the cluster of a neighbouring window, as on two sides of a channel
    lassign $best x y
    set near 0
    foreach site $sites {
      if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) < $least_spacing} {
        set near 1
      }
    }
    if {!$near} {
      lappend sites $best
    }
  }
}
puts "spares: [llength $sites] clusters on a grid of $grid_columns by $grid_rows windows"

# The flops of the cluster nearest the register domain's flops take apb_clk, the others clk.
set core_clock [$block findNet clk]
set register_clock [$block findNet apb_clk]
set scan_enable [$block findNet scan_en]
if {$core_clock eq "NULL" || $register_clock eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no net clk, apb_clk or scan_en"
}
set sum_x 0
set sum_y 0
set count 0
foreach iterm [$register_clock getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set register_x [expr {$sum_x / $count}]
set register_y [expr {$sum_y / $count}]
set register_cluster 0
set best_distance 1e18
set cluster 0
foreach site $sites {
  set distance [expr {abs([lindex $site 0] - $register_x) + abs([lindex $site 1] - $register_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set register_cluster $cluster
  }
  incr cluster
}

# Make each cluster: tie cells, then the spares in two rows from the chosen place, ties first.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_width [expr {10 * $dbu}]
set cells_made {}
set channel_clusters {}
set open_clusters {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  dict set channel_clusters $grid_row 0
  dict set open_clusters $grid_row 0
}
set cluster 0
foreach site $sites {
  lassign $site x y grid_column grid_row
  set high_net [odb::dbNet_create $block spare_${cluster}_high]
  set low_net [odb::dbNet_create $block spare_${cluster}_low]
  set clock_net [expr {$cluster == $register_cluster ? $register_clock : $core_clock}]
  set cells [list [list $tie_high {}] [list $tie_low {}]]
  foreach {name high_pins} $spare_cells {
    lappend cells [list $name $high_pins]
  }

  # second row above the first, or below where no row piece lies above
  set row [row_at $x $y]
  set upper [row_at $x [expr {$y + $row_height}]]
  set second_y [expr {$upper ne "" ? $y + $row_height : $y - $row_height}]
  set start_x [expr {$x - $half_width / 2}]
  set place_x $start_x
  set place_y $y
  set copies {}
  foreach cell $cells {
    lassign $cell name high_pins
    set master [[ord::get_db] findMaster $name]

    # name a second copy of a kind with the suffix _2
    set kind [string map {_ASAP7_75t_L {}} $name]
    dict incr copies $kind
    set inst_name spare_${cluster}_$kind
    if {[dict get $copies $kind] > 1} {
      append inst_name _[dict get $copies $kind]
    }
    set inst [odb::dbInst_create $block $master $inst_name]

    # Tie each input and clock the flops. The stitcher that follows connects each flop's scan
    # input, and carries the chain on from its output.
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$name eq $tie_high} {
          $iterm connect $high_net
        } elseif {$name eq $tie_low} {
          $iterm connect $low_net
        } elseif {[string match SDFH* $name]} {
          $iterm connect [odb::dbNet_create $block ${inst_name}_out]
        }
      } elseif {[$iterm isInputSignal]} {
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$pin eq "SI"} {
          continue
        } elseif {$pin in $high_pins} {
          $iterm connect $high_net
        } else {
          $iterm connect $low_net
        }
      }
    }

    # Keep repair off the ties and gates. A dont_touch flop would stop the tree builder, and a
    # dont_touch net would stop the chains from being stitched again after it.
    if {![string match SDFH* $name]} {
      $inst setDoNotTouch 1
    }

    # move to the second row once the first holds half the cluster
    if {$place_y == $y && $place_x - $start_x >= $half_width} {
      set place_x $start_x
      set place_y $second_y
    }
    set piece [row_at $place_x $place_y]
    if {$piece eq ""} {
      set piece $row
    }
    set site_width [[$piece getSite] getWidth]
    set origin [[$piece getBBox] xMin]
    $inst setOrient [$piece getOrient]
    $inst setLocation [expr {$origin + round(double($place_x - $origin) / $site_width) * $site_width}] $place_y
    $inst setPlacementStatus FIRM
    incr place_x [$master getWidth]
    dict incr cells_made $kind
  }

  # A row piece no wider than a channel lies between two macros.
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] <= $channel_width} {
    set place "in a channel"
    dict incr channel_clusters $grid_row
  } else {
    set place "in open rows"
    dict incr open_clusters $grid_row
  }
  puts [format "spares: cluster %d at %.2f %.2f um, window %d %d, %s, flops on %s" $cluster [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $grid_column $grid_row $place [$clock_net getName]]
  incr cluster
}

# supplies of the new cells
global_connect

set total 0
dict for {kind count} $cells_made {
  incr total $count
}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  puts "spares: window row $grid_row, [dict get $channel_clusters $grid_row] clusters in channels and\
    [dict get $open_clusters $grid_row] in open rows"
}
puts "spares: $total cells in [llength $sites] clusters: [join [lmap {kind count} $cells_made {format {%d %s} $count $kind}] {, }]"

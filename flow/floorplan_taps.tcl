# Demotion engine taps

# Keep rows 1.08 um clear of the macro sides and 0.54 um of their tops and bottoms, and tap them
# every 25 um, well inside the kit's 30 um.
set halo_x 1.08
set halo_y 0.54
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# Rows under 14 um beside a macro, as in every channel, may get no tap from the tool; give
# each row piece that has none a tap in its middle.
set tapped_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend tapped_rows [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $tapped_rows [$box yMin]]} {
    foreach x [dict get $tapped_rows [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {$tapped} continue
  set site_dbu [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin] - [$tap_master getWidth]) / 2 / $site_dbu) * $site_dbu}]
  set tap [odb::dbInst_create $block $tap_master "row_tap_$added_taps"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added_taps
}
puts "floorplan: [llength [$block getRows]] row pieces, $added_taps of them tapped here"

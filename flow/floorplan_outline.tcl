# Demotion engine outline and macro helpers

set block [ord::get_db_block]
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# Size the outline from the block's first synthesis (first_cell_area): its cell area and the
# macros at 62% of the core, in a rectangle 1.2 times as wide as it is tall.
set utilization 0.62
set aspect 1.2
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set core_area [expr {($first_cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: macros %.1f um2, cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $macro_area $first_cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# find the macros by their cells, banks in index order
proc bank_index {inst} {
  regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  return $index
}
proc staging_index {inst} {
  regexp {g_sram\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  return $index
}
set banks {}
set staging {}
set dirty {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks $inst }
    fakeregfile_64x64 { lappend staging $inst }
    fakeregfile_128x64 { lappend dirty $inst }
  }
}
set banks [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $banks]
set staging [lsort -command {apply {{a b} {expr {[staging_index $a] - [staging_index $b]}}}} $staging]
if {[llength $banks] != $bank_count || [llength $staging] != 8 || [llength $dirty] != 1} {
  error "floorplan: expected $bank_count banks, 8 staging and 1 dirty-line macro, found [llength $banks], [llength $staging] and [llength $dirty]"
}

set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set file_width [ord::dbu_to_microns [[[lindex $staging 0] getMaster] getWidth]]
set file_height [ord::dbu_to_microns [[[lindex $staging 0] getMaster] getHeight]]
set dirty_height [ord::dbu_to_microns [[[lindex $dirty 0] getMaster] getHeight]]

# Macro corners snap to the M4 track grid (0.048 um) in y, so that the pins on the left edge
# lie on tracks, and to the site grid in x; away from the edge that they are flush with.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# A pair is two macros whose pin edges face a shared channel: MY on the left, R0 on the right.
set channel 10.0
set bank_step [snap_up [expr {$bank_width + $channel}] $site_width]
set file_step [snap_up [expr {$file_width + $channel}] $site_width]

# Macros that stand back to back keep 0.1 um apart, over the spacing of their M1 to M4 obstructions.
set clearance 0.1
set pair_width [snap_up [expr {$bank_step + $bank_width + $clearance}] $site_width]
set file_pair_width [snap_up [expr {$file_step + $file_width + $clearance}] $site_width]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set track 0.048

proc place_pair {left right x y} {
  global channel site_width
  set left_width [ord::dbu_to_microns [[$left getMaster] getWidth]]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
  set right_x [snap_up [expr {$x + $left_width + $channel}] $site_width]
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0 -exact
}

# Demotion engine floorplan, 16 banks

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# Size the outline from the derivative's first synthesis: its cell area and the macros at 62% of
# the core, in a rectangle 1.2 times as wide as it is tall.
set first_cell_area 7286.8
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
if {[llength $banks] != 16 || [llength $staging] != 8 || [llength $dirty] != 1} {
  error "floorplan: expected 16 banks, 8 staging and 1 dirty-line macro, found [llength $banks], [llength $staging] and [llength $dirty]"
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

# Banks 0 to 7 along the north edge west to east, banks 8 to 15 along the south edge east to west,
# four pairs a row, so that each hand's four banks lie together.
set row_pairs 4
if {$row_pairs * $pair_width > $core_width} {
  error "floorplan: a core of $core_width um holds no $row_pairs bank pairs in a row"
}
set row_left [snap_up [expr {$core_left + ($core_width - $row_pairs * $pair_width) / 2}] $site_width]
set north_y [snap_down [expr {$core_top - $bank_height}] $track]
set south_y [snap_up $core_bottom $track]
set slots {}
for {set pair 0} {$pair < $row_pairs} {incr pair} {
  lappend slots [list [snap_up [expr {$row_left + $pair * $pair_width}] $site_width] $north_y north]
}
for {set pair [expr {$row_pairs - 1}]} {$pair >= 0} {incr pair -1} {
  lappend slots [list [snap_up [expr {$row_left + $pair * $pair_width}] $site_width] $south_y south]
}
set bank 0
foreach slot $slots {
  lassign $slot x y side
  set left [lindex $banks $bank]
  set right [lindex $banks [expr {$bank + 1}]]
  place_pair $left $right $x $y
  puts "floorplan: banks [bank_index $left] and [bank_index $right] at [format {%.2f %.2f} $x $y] ($side)"
  incr bank 2
}

# Staging buffer and dirty tracker in the middle of the corridor, with the dirty-line macro back
# to back with the staging block's east end, its pins facing east into the open corridor. The
# staging block is one row of four pairs along the corridor. Two rows of two pairs, as in the
# 32-bank engine, gave 3% more copy-path wire and twice the global-route overflow at placement.
set staging_rows 1
set row_files [expr {8 / $staging_rows}]
set corridor_y [expr {($south_y + $bank_height + $north_y) / 2}]
set block_width [expr {$row_files / 2 * $file_pair_width + $file_width}]
set block_left [snap_up [expr {$core_left + ($core_width - $block_width) / 2}] $site_width]
if {$staging_rows == 1} {
  set file_rows [list [snap_down [expr {$corridor_y - $file_height / 2}] $track]]
} else {
  set file_rows [list [snap_up [expr {$corridor_y + $clearance / 2}] $track] \
    [snap_down [expr {$corridor_y - $clearance / 2 - $file_height}] $track]]
}
set file 0
foreach y $file_rows {
  for {set pair 0} {$pair < $row_files / 2} {incr pair} {
    set x [snap_up [expr {$block_left + $pair * $file_pair_width}] $site_width]
    place_pair [lindex $staging $file] [lindex $staging [expr {$file + 1}]] $x $y
    incr file 2
  }
}
set dirty_x [snap_up [expr {$block_left + $row_files / 2 * $file_pair_width}] $site_width]
set dirty_y [snap_down [expr {$corridor_y - $dirty_height / 2}] $track]
place_macro -macro_name [[lindex $dirty 0] getName] -location [list $dirty_x $dirty_y] -orientation MY -exact
puts [format "floorplan: staging block of %d row(s) from x %.2f to %.2f um, corridor at y %.2f um" \
  $staging_rows $block_left [expr {$dirty_x + $file_width}] $corridor_y]

foreach inst [concat $banks $staging $dirty] {
  $inst setPlacementStatus FIRM
}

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

# Pins by edge: access lanes north, the fast-tier read west and the slow-tier write east within
# the band between the bank rows, and the remap commit, registers, interrupt, clocks, resets and
# scan south, with the clock mid-south.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set band_bottom [expr {$south_y + $bank_height + 1.0}]
set band_top [expr {$north_y - 1.0}]
set south_middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {acc0_* acc1_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {rd_*}] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [port_names {wr_*}] -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [port_names {clk}] -region bottom:[expr {$south_middle - 2}]-[expr {$south_middle + 2}]
set_io_pin_constraint -pin_names [port_names {remap_* apb_* irq apb_clk rst_n apb_rst_n scan_*}] -region bottom:*
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2

# swap the flops for scan flops
source [file join $flow_dir scan_replace.tcl]

source [file join $flow_dir pdn.tcl]

report_design_area
write_stage floorplan

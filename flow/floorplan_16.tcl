# Demotion engine floorplan, 16 banks

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/synth.v
link_design $design
read_constraints

# outline from the derivative's first synthesis
set first_cell_area 7286.8
set bank_count 16
source [file join $flow_dir floorplan_outline.tcl]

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

source [file join $flow_dir floorplan_taps.tcl]

# Pins stay where release 2.1's abstract has them, so that the controller's top takes every later
# layout of the derivative without a change. That abstract has the access lanes north, the fast-tier
# read west and the slow-tier write east within the band between the bank rows, and the remap
# commit, registers, interrupt, clocks, resets and scan south, with the clock mid-south.
place_ports

# swap the flops for scan flops
source [file join $flow_dir scan_replace.tcl]

source [file join $flow_dir pdn.tcl]

report_design_area
write_stage floorplan

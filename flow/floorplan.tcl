# Demotion engine floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/synth.v
link_design $design
read_constraints

# outline from the first synthesis
set first_cell_area 9552.6
set bank_count 32
source [file join $flow_dir floorplan_outline.tcl]

# Twelve banks in a row need six pairs; in a narrower core the last north pair and the
# first south pair move inside the ring beside the corridor.
set row_pairs [expr {min(6, int(($core_width + 1e-6) / $pair_width))}]
set moved_pairs [expr {6 - $row_pairs}]
if {$moved_pairs > 1} {
  error "floorplan: a core of $core_width um holds only $row_pairs pairs in a row"
}
set row_left [snap_up [expr {$core_left + ($core_width - $row_pairs * $pair_width) / 2}] $site_width]
puts "floorplan: $row_pairs bank pairs in the north and south rows, $moved_pairs moved inside each"

# Banks go round the ring clockwise from the north-west, so that each hand's eight banks lie together.
set ring {}

# north row
set north_y [snap_down [expr {$core_top - $bank_height}] $track]
for {set pair 0} {$pair < $row_pairs} {incr pair} {
  lappend ring [list [snap_up [expr {$row_left + $pair * $pair_width}] $site_width] $north_y north]
}

# Between the rows and the side columns lies a gap for the channels to open into.
set side_gap 5.4
set south_y [snap_up $core_bottom $track]
set upper_y [snap_down [expr {$north_y - $side_gap - $bank_height}] $track]
set lower_y [snap_up [expr {$south_y + $bank_height + $side_gap}] $track]
set west_x [snap_up $core_left $site_width]
set east_x [snap_down [expr {$core_right - $pair_width}] $site_width]

# pair moved from the north row, above the corridor beside the east column
if {$moved_pairs} {
  lappend ring [list [snap_down [expr {$east_x - $pair_width}] $site_width] $upper_y inside]
}

# east column, above and below the corridor
lappend ring [list $east_x $upper_y east]
lappend ring [list $east_x $lower_y east]

# south row, east to west
for {set pair [expr {$row_pairs - 1}]} {$pair >= 0} {incr pair -1} {
  lappend ring [list [snap_up [expr {$row_left + $pair * $pair_width}] $site_width] $south_y south]
}

# pair moved from the south row, below the corridor beside the west column
if {$moved_pairs} {
  lappend ring [list [snap_up [expr {$west_x + $pair_width}] $site_width] $lower_y inside]
}

# west column, below and above the corridor
lappend ring [list $west_x $lower_y west]
lappend ring [list $west_x $upper_y west]

set bank 0
foreach slot $ring {
  lassign $slot x y side
  set left [lindex $banks $bank]
  set right [lindex $banks [expr {$bank + 1}]]
  place_pair $left $right $x $y
  puts "floorplan: banks [bank_index $left] and [bank_index $right] at [format {%.2f %.2f} $x $y] ($side)"
  incr bank 2
}

# Staging buffer and dirty tracker in the middle of the corridor: two rows of two pairs, and
# the dirty-line macro back to back with them, its pins facing east into the open corridor.
set corridor_y [expr {($lower_y + $bank_height + $upper_y) / 2}]
set block_width [expr {2 * $file_pair_width + $file_width}]
set block_left [snap_up [expr {$core_left + ($core_width - $block_width) / 2}] $site_width]
set upper_file_y [snap_up [expr {$corridor_y + $clearance / 2}] $track]
set lower_file_y [snap_down [expr {$corridor_y - $clearance / 2 - $file_height}] $track]
set file 0
foreach y [list $upper_file_y $lower_file_y] {
  foreach pair {0 1} {
    set x [snap_up [expr {$block_left + $pair * $file_pair_width}] $site_width]
    place_pair [lindex $staging $file] [lindex $staging [expr {$file + 1}]] $x $y
    incr file 2
  }
}
set dirty_x [snap_up [expr {$block_left + 2 * $file_pair_width}] $site_width]
set dirty_y [snap_down [expr {$corridor_y - $dirty_height / 2}] $track]
place_macro -macro_name [[lindex $dirty 0] getName] -location [list $dirty_x $dirty_y] -orientation MY -exact

foreach inst [concat $banks $staging $dirty] {
  $inst setPlacementStatus FIRM
}

source [file join $flow_dir floorplan_taps.tcl]

# first pin places, before any cell is placed
place_ports

# swap the flops for scan flops
source [file join $flow_dir scan_replace.tcl]

source [file join $flow_dir pdn.tcl]

report_design_area
write_stage floorplan

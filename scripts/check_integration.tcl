# Integration check of the hand-off abstract

# Places the committed abstract as the controller's top does, four engines side by side at R0, and
# checks every pin against the top's routing tracks and power mesh. HANDOFF_LEF and PIN_ORDER name
# the hand-off files and FLOW_DESIGN the block; the power grid is read from flow/ and the core margin
# from the block's floorplan script, FLOORPLAN_SCRIPT.
set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
set failures 0

proc fail {text} {
  global failures
  puts "check_integration: FAIL $text"
  incr failures
}
proc pass {text} {
  puts "check_integration: ok   $text"
}
proc stop {text} {
  puts "check_integration: FAIL $text"
  puts "check_integration: FAIL, the check could not run"
  exit 1
}

# Arrangement of the integration notes: engine k at (32.4 + k x pitch, 43.2) um in the top, so that
# every channel between two engines is at least 32 um wide. Each block's pitch is the least multiple
# of the 10.8 um M9 strap pitch that leaves that channel.
foreach name {FLOW_DESIGN FLOORPLAN_SCRIPT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "set $name"
  }
}
set design $::env(FLOW_DESIGN)
set floorplan_script $::env(FLOORPLAN_SCRIPT)
set engine_pitches {demotion_engine 291.6 demotion_engine_16 237.6}
if {![dict exists $engine_pitches $design]} {
  stop "no arrangement in the top for the block $design"
}
set engines 4
set engine_pitch [dict get $engine_pitches $design]
set first_origin {32.4 43.2}
set min_channel 32.0

# interfaces by edge, as in the specification's pin edges
set edges {
  north {acc0_ acc1_}
  west {rd_}
  east {wr_}
  south {remap_ apb_ irq clk apb_clk rst_n apb_rst_n scan_}
}
set top_signal_layer 7

# read the flow's settings
proc read_text {file} {
  global project_dir
  set path [file join $project_dir $file]
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
puts "check_integration: reading the power grid and core margin of flow/"
if {![regexp -line {^set margin ([0-9.]+)$} [read_text flow/floorplan_outline.tcl] -> margin]} {
  stop "no core margin in flow/floorplan_outline.tcl"
}
set pdn [read_text flow/pdn.tcl]
if {![regexp -line {^define_pdn_grid -name core .*-pins \{?([^\}]+)\}?$} $pdn -> supply_pin_layers]} {
  stop "no pin layers of the core grid in flow/pdn.tcl"
}
set straps {}
foreach layer {M8 M9} {
  if {![regexp -line "^add_pdn_stripe -grid core -layer $layer (.*)$" $pdn -> options]} {
    stop "no $layer straps of the core grid in flow/pdn.tcl"
  }
  foreach name {width spacing pitch offset} {
    if {![regexp -- "-$name (\\S+)" $options -> value]} {
      stop "no -$name of the $layer straps in flow/pdn.tcl"
    }

    # a value set for each block, as $top_offset($design)
    if {[regexp {^\$(\w+)\(\$design\)$} $value -> array]} {
      if {![regexp -line "^set ${array}\\($design\\) (\[0-9.\]+)$" $pdn -> value]} {
        stop "no $array of $design for the -$name of the $layer straps in flow/pdn.tcl"
      }
    }
    if {![string is double -strict $value]} {
      stop "-$name $value of the $layer straps in flow/pdn.tcl is not a number"
    }
    dict set straps $layer $name $value
  }
}

# read the views
foreach name {HANDOFF_LEF PIN_ORDER} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "set $name to a readable file"
  }
}
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
puts "check_integration: reading the kit's views and $::env(HANDOFF_LEF)"
foreach lef [list $lefs/asap7_tech_1x_201209.lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef \
    $lefs/asap7sc7p5t_28_SL_1x_220121a.lef $lefs/fakeram_256x64.lef $lefs/fakeregfile_64x64.lef \
    $lefs/fakeregfile_128x64.lef $::env(HANDOFF_LEF)] {
  if {[catch {read_lef $lef} message]} {
    stop "cannot read $lef: $message"
  }
}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} {
  stop "$::env(HANDOFF_LEF) holds no block $design"
}
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
set width [$master getWidth]
set height [$master getHeight]
puts "check_integration: $design is [um $width] x [um $height] um with [llength [$master getMTerms]] pins"

# Make the top: four engines in a row inside a die that leaves the first origin's margin all round.
lassign $first_origin x0 y0
set x0 [dbu $x0]
set y0 [dbu $y0]
set pitch [dbu $engine_pitch]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip top]
$block setDieArea [odb::new_Rect 0 0 [expr {2 * $x0 + ($engines - 1) * $pitch + $width}] [expr {2 * $y0 + $height}]]
set instances {}
for {set engine 0} {$engine < $engines} {incr engine} {
  set inst [odb::dbInst_create $block $master u_engine$engine]
  $inst setOrient R0
  $inst setLocation [expr {$x0 + $engine * $pitch}] $y0
  $inst setPlacementStatus FIRM
  lappend instances $inst
}
set die [$block getDieArea]
puts "check_integration: top of [um [$die dx]] x [um [$die dy]] um, engines at x = [join [lmap inst $instances {um [lindex [$inst getLocation] 0]}] {, }] um, y = [um $y0] um"

# routing tracks of the top, from the platform's settings
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# channels between neighbours
set narrow 0
foreach left [lrange $instances 0 end-1] right [lrange $instances 1 end] {
  set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
  if {$gap < [dbu $min_channel]} {
    fail "channel of [um $gap] um between [$left getName] and [$right getName], under $min_channel um"
    incr narrow
  }
}
if {!$narrow} {
  pass "channels of [um [expr {$pitch - $width}]] um between the engines, at least $min_channel um"
}

# Tracks in the preferred direction of a layer: x of a vertical layer, y of a horizontal one.
proc on_track {layer coordinate} {
  global block
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set count [$grid getNumGridPatternsX]
    set pattern getGridPatternX
  } else {
    set count [$grid getNumGridPatternsY]
    set pattern getGridPatternY
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [$grid $pattern $index] origin lines step
    set offset [expr {$coordinate - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} {
      return 1
    }
  }
  return 0
}

# The edge that a shape touches, or inside.
proc edge_of {box bbox} {
  if {[$box yMax] >= [$bbox yMax]} { return north }
  if {[$box yMin] <= [$bbox yMin]} { return south }
  if {[$box xMin] <= [$bbox xMin]} { return west }
  if {[$box xMax] >= [$bbox xMax]} { return east }
  return inside
}
proc interface_edge {name} {
  global edges
  dict for {edge prefixes} $edges {
    foreach prefix $prefixes {
      if {$name eq $prefix || ([string index $prefix end] eq "_" && [string match $prefix* $name])} {
        return $edge
      }
    }
  }
  return ""
}

# Report the first ten findings of an engine, and count the rest.
proc finding {text} {
  global failures found
  incr found
  if {$found <= 10} {
    fail $text
  } else {
    incr failures
  }
}

# Check each signal pin of each engine: edge, layer, direction, track and neighbours.
set places {}
set signal_pins 0
foreach inst $instances {
  set bbox [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  set found 0
  set along {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set pin "[$inst getName]/$name"
    set edge [interface_edge $name]
    if {$edge eq ""} {
      finding "pin $pin belongs to no interface"
      continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        incr shapes
        set layer [$shape getTechLayer]
        set layer_name [$layer getName]
        set box [odb::new_Rect [expr {[$shape xMin] + $origin_x}] [expr {[$shape yMin] + $origin_y}] \
          [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}]]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$inst eq [lindex $instances 0]} {
          dict set places $name [list [edge_of $box $bbox] $layer_name [um [expr {$x - $origin_x}]] [um [expr {$y - $origin_y}]]]
        }
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_signal_layer} {
          finding "pin $pin on $layer_name, above the signal layers M1 to M$top_signal_layer"
          continue
        }
        set side [edge_of $box $bbox]
        if {$side ne $edge} {
          finding "pin $pin lies on the $side edge, not on the $edge edge of its interface"
          continue
        }
        # A pin leaves its edge straight out on a layer that runs across that edge.
        set across [expr {$side in {north south} ? "VERTICAL" : "HORIZONTAL"}]
        if {[$layer getDirection] ne $across} {
          finding "pin $pin on $layer_name, which does not run out of the $side edge"
          continue
        }
        set coordinate [expr {$across eq "VERTICAL" ? $x : $y}]
        if {![on_track $layer $coordinate]} {
          finding "pin $pin lies off the $layer_name tracks of the top, at [um $x] [um $y] um"
        }
        foreach other $instances {
          if {$other ne $inst && [$box overlaps [[$other getBBox] getBox]]} {
            finding "pin $pin overlaps [$other getName]"
          }
        }
        dict lappend along "$side $layer_name" [list $coordinate $name]
      }
    }
    if {!$shapes} {
      finding "pin $pin has no shape"
    }
    incr signal_pins
  }

  # neighbouring pins on one edge and layer at least the layer's pitch apart
  dict for {key pins} $along {
    lassign $key side layer_name
    set layer_pitch [[$tech findLayer $layer_name] getPitch]
    set pins [lsort -integer -index 0 $pins]
    foreach first [lrange $pins 0 end-1] second [lrange $pins 1 end] {
      if {[lindex $second 0] - [lindex $first 0] < $layer_pitch} {
        finding "pins [lindex $first 1] and [lindex $second 1] of [$inst getName] on $layer_name are\
          [um [expr {[lindex $second 0] - [lindex $first 0]}]] um apart, under the pitch [um $layer_pitch] um"
      }
    }
  }
  set counts [lmap key [lsort [dict keys $along]] {format "%s %d on %s" [lindex $key 0] [llength [dict get $along $key]] [lindex $key 1]}]
  if {$found > 10} {
    puts "check_integration: FAIL [expr {$found - 10}] more findings on [$inst getName]"
  }
  if {!$found} {
    pass "[$inst getName]: signal pins on their interfaces' edges, on the top's tracks, a pitch apart ([join $counts {, }])"
  }
}

# The pin order must give the same places as the abstract.
set listed 0
set differ 0
set channel [open $::env(PIN_ORDER)]
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "edge\t*" $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    close $channel
    stop "pin order line not understood: $line"
  }
  lassign $fields edge order name layer x y
  incr listed
  if {![dict exists $places $name]} {
    fail "pin order lists $name, which the abstract lacks"
    incr differ
    continue
  }
  if {[dict get $places $name] ne [list $edge $layer [format %.3f $x] [format %.3f $y]]} {
    fail "pin order puts $name at $edge $layer $x $y, the abstract at [dict get $places $name]"
    incr differ
  }
  dict unset places $name
}
close $channel
foreach name [dict keys $places] {
  fail "pin order lacks $name"
  incr differ
}
if {!$differ} {
  pass "pin order lists the abstract's $listed signal pins at the same places"
}

# Supply pins: straps on the pin layers of the core grid only, where flow/pdn.tcl puts them from
# the core's south-west corner. The first net of each layer lies at the offset, the other one
# width and spacing further on.
set core_low [dbu $margin]
foreach layer_name {M8 M9} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set core_high [expr {($vertical ? $width : $height) - $core_low}]
  set strap_width [dbu [dict get $straps $layer_name width]]
  set strap_pitch [dbu [dict get $straps $layer_name pitch]]
  set first [expr {$core_low + [dbu [dict get $straps $layer_name offset]]}]
  set second [expr {$first + $strap_width + [dbu [dict get $straps $layer_name spacing]]}]
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $layer_name} continue
        set across [expr {$vertical ? [$shape xMax] - [$shape xMin] : [$shape yMax] - [$shape yMin]}]
        set centre [expr {$vertical ? ([$shape xMin] + [$shape xMax]) / 2 : ([$shape yMin] + [$shape yMax]) / 2}]
        set span_low [expr {$vertical ? [$shape yMin] : [$shape xMin]}]
        set span_high [expr {$vertical ? [$shape yMax] : [$shape xMax]}]
        if {$across != $strap_width} {
          fail "[$mterm getName] strap at [um $centre] um on $layer_name is [um $across] um wide, not [um $strap_width] um"
        }
        if {$span_low > $core_low || $span_high < ($vertical ? $height : $width) - $core_low} {
          fail "[$mterm getName] strap at [um $centre] um on $layer_name spans [um $span_low] to [um $span_high] um, short of the core"
        }
        dict lappend centres [$mterm getName] $centre
      }
    }
  }
  if {$layer_name ni $supply_pin_layers} {
    if {[dict size $centres]} {
      fail "supply pins on $layer_name, which flow/pdn.tcl keeps inside the block"
    } else {
      pass "no supply pin on $layer_name, whose straps stay inside the block"
    }
    continue
  }
  if {[dict size $centres] != 2} {
    fail "supply pins of [dict size $centres] nets on $layer_name, not VDD and VSS"
    continue
  }

  # Name the net of the first place by its lowest strap; each net takes every place of its own.
  set lowest [lmap net [dict keys $centres] {list [tcl::mathfunc::min {*}[dict get $centres $net]] $net}]
  set nets [lmap pair [lsort -integer -index 0 $lowest] {lindex $pair 1}]
  set misplaced 0
  foreach net $nets start [list $first $second] {
    set expected {}
    for {set centre $start} {$centre + $strap_width / 2 <= $core_high} {incr centre $strap_pitch} {
      lappend expected $centre
    }
    set actual [lsort -integer [dict get $centres $net]]
    if {$actual ne $expected} {
      fail "$net straps on $layer_name at [join [lmap c $actual {um $c}] { }] um, not [um $start] + n x [um $strap_pitch] um"
      incr misplaced
    }
  }
  if {$misplaced} continue
  set strap_counts [lmap net $nets {format "%s %d" $net [llength [dict get $centres $net]]}]
  pass "$layer_name supply straps [join $strap_counts {, }], [lindex $nets 0] at [um $first] and [lindex $nets 1] at\
    [um $second] um + n x [um $strap_pitch] um from the engine's [expr {$vertical ? "west" : "south"}] edge"

  # In the top, one mesh of the strap pitch meets every engine's straps.
  set phases [lsort -unique [lmap inst $instances {
    expr {([lindex [$inst getLocation] [expr {$vertical ? 0 : 1}]] + $first) % $strap_pitch}
  }]]
  if {[llength $phases] != 1} {
    fail "the engines' $layer_name straps lie at [llength $phases] phases of the [um $strap_pitch] um pitch in the top"
  } else {
    pass "$layer_name straps of all $engines engines on one [um $strap_pitch] um grid of the top,\
      [lindex $nets 0] at [um $phases] um + n x [um $strap_pitch] um"
  }
}

if {$failures} {
  puts "check_integration: FAIL, $failures [expr {$failures == 1 ? "finding" : "findings"}]"
  exit 1
}
puts "check_integration: PASS"

# Layout picture from a DEF

# The layout, the picture and its width in pixels come from the environment.
foreach name {LAYOUT_DEF LAYOUT_PNG} {
  if {![info exists ::env($name)]} {
    puts stderr "layout_picture: set $name"
    exit 2
  }
}
set def_file [file normalize $::env(LAYOUT_DEF)]
set png_file [file normalize $::env(LAYOUT_PNG)]
set width 1000
if {[info exists ::env(LAYOUT_PNG_WIDTH)]} {
  set width $::env(LAYOUT_PNG_WIDTH)
}
if {![file readable $def_file]} {
  puts stderr "layout_picture: cannot read $def_file"
  exit 1
}

# read the kit's views, then the layout
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
puts "layout_picture: reading views"
read_lef $lefs/asap7_tech_1x_201209.lef
read_lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $lefs/$macro.lef
}
puts "layout_picture: reading $def_file"
read_def $def_file

# show cells, macros and pins; hide the supply mesh and the layers above M7
set options {}
foreach control {"Layers/M8" "Layers/M9" "Layers/V7" "Layers/V8" "Layers/Pad" "Nets/Power" "Nets/Ground"} {
  lappend options -display_option [list $control false]
}

# Colour the placement density of a placed layout. A routed one shows its signal wires instead,
# whose colours per layer show where the routing is dense.
set kind placement
if {[info exists ::env(LAYOUT_PNG_KIND)]} {
  set kind $::env(LAYOUT_PNG_KIND)
}
switch $kind {
  placement {
    lappend options -display_option [list "Heat Maps/Placement Density" true]
  }
  routing {
    foreach control {"Instances/Physical/Fill cell" "Layers/M1" "Layers/V1"} {
      lappend options -display_option [list $control false]
    }
  }
  default {
    puts stderr "layout_picture: LAYOUT_PNG_KIND is placement or routing, not $kind"
    exit 2
  }
}
file delete -force $png_file
save_image -width $width {*}$options $png_file
if {![file exists $png_file] || [file size $png_file] == 0} {
  puts stderr "layout_picture: no picture was written"
  exit 1
}
puts "layout_picture: wrote $png_file"

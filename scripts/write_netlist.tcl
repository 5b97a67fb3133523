# Netlist of a layout

# The layout comes as LAYOUT_DEF and the netlist goes to NETLIST.
foreach name {LAYOUT_DEF NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_netlist: FAIL set $name"
    exit 1
  }
}
if {![file readable $::env(LAYOUT_DEF)]} {
  puts "write_netlist: FAIL cannot read $::env(LAYOUT_DEF)"
  exit 1
}

# read the views and the layout
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
read_lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $lefs/$macro.lef
}
puts "write_netlist: reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)

# Leave out taps, fill and decap, which have no logic.
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "write_netlist: wrote $::env(NETLIST)"

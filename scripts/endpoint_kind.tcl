# Endpoint kinds for the analysis scripts

# A cell whose master is a block, such as an SRAM macro.
proc is_macro_cell {cell} {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

# Name an endpoint's kind by its pin.
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {[is_macro_cell $cell]} {
    return "SRAM input"
  }
  if {[string match ICG* $master]} {
    set kind [expr {$name eq "SE" ? "clock gate test enable" : "clock gate enable"}]
    return [expr {[string match ICGx8DC* $master] ? "SRAM $kind" : $kind}]
  }
  if {[string match SDF* $master]} {
    switch $name {
      SI { return "scan input" }
      SE { return "scan enable" }
      default { return "flop D" }
    }
  }
  return "other $master/$name"
}

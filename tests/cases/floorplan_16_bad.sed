# Deliberately bad floorplan of the 16-bank derivative, cut from a placed layout of it by
#   sed -n -f tests/cases/floorplan_16_bad.sed build/demotion_engine_16/place.def > tests/cases/floorplan_16_bad.def
# It keeps the header, the 25 macros and five pins, and leaves out rows, cells, nets and the
# supply mesh. Bank 5 is turned from R0 to R180 (N to S), and rd_arvalid moves from the west
# edge to the north edge, so the floorplan check must find both.
1i\
# Deliberately bad floorplan of the 16-bank derivative, made from a placed layout by\
# tests/cases/floorplan_16_bad.sed: bank 5 turned from R0 to R180, rd_arvalid moved from the\
# west edge to the north edge, and no rows, cells or supply mesh.
1,/^DIEAREA /p
/^COMPONENTS [0-9]* ;$/{
  s/[0-9][0-9]*/25/
  p
}
s/^\(    - u_engine\.u_banks\.g_bank\\\[5\\\]\.u_bank\.u_sram\.u_macro fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) N ;$/\1 S ;/
/^    - [^ ]* \(fakeram_256x64\|fakeregfile_64x64\|fakeregfile_128x64\) + FIXED /p
/^END COMPONENTS$/p
/^PINS [0-9]* ;$/{
  s/[0-9][0-9]*/5/
  p
}
/^    - rd_arvalid + NET /,/;$/s/+ PLACED ( [0-9]* [0-9]* ) N ;$/+ PLACED ( 60012 168734 ) N ;/
/^    - \(acc0_valid\|clk\|rd_arvalid\|remap_valid\|wr_awvalid\) + NET /,/;$/p
/^END PINS$/p
/^END DESIGN$/p

# Deliberately bad floorplan of the 16-bank derivative, made from a placed layout by
# tests/cases/floorplan_16_bad.sed: bank 5 turned from R0 to R180, rd_arvalid moved from the
# west edge to the north edge, and no rows, cells or supply mesh.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN demotion_engine_16 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 202230 168750 ) ;
COMPONENTS 25 ;
    - u_engine.u_banks.g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 13986 125664 ) FN ;
    - u_engine.u_banks.g_bank\[10\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 101142 1104 ) FN ;
    - u_engine.u_banks.g_bank\[11\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 127872 1104 ) N ;
    - u_engine.u_banks.g_bank\[12\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 57564 1104 ) FN ;
    - u_engine.u_banks.g_bank\[13\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 84294 1104 ) N ;
    - u_engine.u_banks.g_bank\[14\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 13986 1104 ) FN ;
    - u_engine.u_banks.g_bank\[15\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 40716 1104 ) N ;
    - u_engine.u_banks.g_bank\[1\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 40716 125664 ) N ;
    - u_engine.u_banks.g_bank\[2\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 57564 125664 ) FN ;
    - u_engine.u_banks.g_bank\[3\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 84294 125664 ) N ;
    - u_engine.u_banks.g_bank\[4\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 101142 125664 ) FN ;
    - u_engine.u_banks.g_bank\[5\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 127872 125664 ) S ;
    - u_engine.u_banks.g_bank\[6\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 144720 125664 ) FN ;
    - u_engine.u_banks.g_bank\[7\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 171450 125664 ) N ;
    - u_engine.u_banks.g_bank\[8\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 144720 1104 ) FN ;
    - u_engine.u_banks.g_bank\[9\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 171450 1104 ) N ;
    - u_engine.u_copy.u_dirty.u_sram.u_macro fakeregfile_128x64 + FIXED ( 150660 67584 ) FN ;
    - u_engine.u_copy.u_staging.g_sram\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 43308 70368 ) FN ;
    - u_engine.u_copy.u_staging.g_sram\[1\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 61668 70368 ) N ;
    - u_engine.u_copy.u_staging.g_sram\[2\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 70146 70368 ) FN ;
    - u_engine.u_copy.u_staging.g_sram\[3\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 88506 70368 ) N ;
    - u_engine.u_copy.u_staging.g_sram\[4\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 96984 70368 ) FN ;
    - u_engine.u_copy.u_staging.g_sram\[5\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 115344 70368 ) N ;
    - u_engine.u_copy.u_staging.g_sram\[6\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 123822 70368 ) FN ;
    - u_engine.u_copy.u_staging.g_sram\[7\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 142182 70368 ) N ;
END COMPONENTS
PINS 5 ;
    - acc0_valid + NET acc0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91500 168708 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 102924 42 ) N ;
    - rd_arvalid + NET rd_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 60012 168734 ) N ;
    - remap_valid + NET remap_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 98700 42 ) N ;
    - wr_awvalid + NET wr_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 202195 71056 ) N ;
END PINS
END DESIGN

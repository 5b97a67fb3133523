# Deliberately bad floorplan: bank 5 turned to R180, the channel of banks 12 and 13
# narrowed to 6 um, a read pin on the north edge, and no rows, cells or supply mesh.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN demotion_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 259362 216540 ) ;
COMPONENTS 41 ;
    - u_banks.g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 21006 173424 ) FN ;
    - u_banks.g_bank\[10\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 171342 126000 ) FN ;
    - u_banks.g_bank\[11\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 198072 126000 ) N ;
    - u_banks.g_bank\[12\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 214812 126000 ) FN ;
    - u_banks.g_bank\[13\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 237542 126000 ) N ;
    - u_banks.g_bank\[14\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 214812 48528 ) FN ;
    - u_banks.g_bank\[15\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 241542 48528 ) N ;
    - u_banks.g_bank\[16\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 194886 1104 ) FN ;
    - u_banks.g_bank\[17\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 221616 1104 ) N ;
    - u_banks.g_bank\[18\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 151416 1104 ) FN ;
    - u_banks.g_bank\[19\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 178146 1104 ) N ;
    - u_banks.g_bank\[1\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 47736 173424 ) N ;
    - u_banks.g_bank\[20\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 107946 1104 ) FN ;
    - u_banks.g_bank\[21\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 134676 1104 ) N ;
    - u_banks.g_bank\[22\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 64476 1104 ) FN ;
    - u_banks.g_bank\[23\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 91206 1104 ) N ;
    - u_banks.g_bank\[24\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 21006 1104 ) FN ;
    - u_banks.g_bank\[25\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 47736 1104 ) N ;
    - u_banks.g_bank\[26\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 44550 48528 ) FN ;
    - u_banks.g_bank\[27\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 71280 48528 ) N ;
    - u_banks.g_bank\[28\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 1080 48528 ) FN ;
    - u_banks.g_bank\[29\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 27810 48528 ) N ;
    - u_banks.g_bank\[2\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 64476 173424 ) FN ;
    - u_banks.g_bank\[30\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 1080 126000 ) FN ;
    - u_banks.g_bank\[31\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 27810 126000 ) N ;
    - u_banks.g_bank\[3\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 91206 173424 ) N ;
    - u_banks.g_bank\[4\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 107946 173424 ) FN ;
    - u_banks.g_bank\[5\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 134676 173424 ) S ;
    - u_banks.g_bank\[6\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 151416 173424 ) FN ;
    - u_banks.g_bank\[7\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 178146 173424 ) N ;
    - u_banks.g_bank\[8\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 194886 173424 ) FN ;
    - u_banks.g_bank\[9\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 221616 173424 ) N ;
    - u_copy.u_dirty.u_sram.u_macro fakeregfile_128x64 + FIXED ( 157302 91440 ) N ;
    - u_copy.u_staging.g_sram\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 93798 108288 ) FN ;
    - u_copy.u_staging.g_sram\[1\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 112158 108288 ) N ;
    - u_copy.u_staging.g_sram\[2\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 120528 108288 ) FN ;
    - u_copy.u_staging.g_sram\[3\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 138888 108288 ) N ;
    - u_copy.u_staging.g_sram\[4\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 93798 80256 ) FN ;
    - u_copy.u_staging.g_sram\[5\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 112158 80256 ) N ;
    - u_copy.u_staging.g_sram\[6\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 120528 80256 ) FN ;
    - u_copy.u_staging.g_sram\[7\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 138888 80256 ) N ;
END COMPONENTS
PINS 5 ;
    - acc0_valid + NET acc0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 128268 216498 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 131532 42 ) N ;
    - rd_arvalid + NET rd_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 0 )
        + PLACED ( 100008 216540 ) N ;
    - remap_valid + NET remap_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 132012 42 ) N ;
    - wr_awvalid + NET wr_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 259327 94224 ) N ;
END PINS
END DESIGN

# Deliberate fault for the SRAM clock table of the 16-bank derivative: the chip enable of bank 5 loses
# its duty, so that line can't be parsed and the script must fail.
/^set "::so::activity(u_engine\.u_banks\.g_bank\\\[5\\]\.u_bank\.u_sram\.u_macro\.ce_in)" /s/ [0-9.e+-]*}$/}/

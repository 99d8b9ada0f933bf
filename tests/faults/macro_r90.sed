s/^\( *- u_bank1[./]u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + [A-Z]* ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 W ;/

# ===========================================================================
# placed.def - keep-out held by a soft blockage only
# ===========================================================================

# The keep-out's placement blockage is soft, so legalization could still put
# cells into it. The bank channels carry soft blockages as the flow writes
# them, and those must not count as macros facing the pins.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN elnath_tmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 267570 178470 ) ;
COMPONENTS 22 ;
    - u_cache.u_fifo.g_file\[0\].u_file.u_macro fakeregfile_128x64 + FIXED ( 142992 90720 ) FN ;
    - u_cache.u_fifo.g_file\[1\].u_file.u_macro fakeregfile_128x64 + FIXED ( 161352 90720 ) N ;
    - u_cache.u_fifo.g_file\[2\].u_file.u_macro fakeregfile_128x64 + FIXED ( 169722 90720 ) FN ;
    - u_cache.u_tag.g_bank\[0\].u_bank.g_way\[0\].u_way.u_macro fakeram7_64x28 + FIXED ( 114102 170640 ) FN ;
    - u_cache.u_tag.g_bank\[0\].u_bank.g_way\[1\].u_way.u_macro fakeram7_64x28 + FIXED ( 114102 164160 ) FN ;
    - u_cache.u_tag.g_bank\[0\].u_bank.g_way\[2\].u_way.u_macro fakeram7_64x28 + FIXED ( 114102 157680 ) FN ;
    - u_cache.u_tag.g_bank\[0\].u_bank.g_way\[3\].u_way.u_macro fakeram7_64x28 + FIXED ( 114102 151200 ) FN ;
    - u_cache.u_tag.g_bank\[1\].u_bank.g_way\[0\].u_way.u_macro fakeram7_64x28 + FIXED ( 138780 170640 ) N ;
    - u_cache.u_tag.g_bank\[1\].u_bank.g_way\[1\].u_way.u_macro fakeram7_64x28 + FIXED ( 138780 164160 ) N ;
    - u_cache.u_tag.g_bank\[1\].u_bank.g_way\[2\].u_way.u_macro fakeram7_64x28 + FIXED ( 138780 157680 ) N ;
    - u_cache.u_tag.g_bank\[1\].u_bank.g_way\[3\].u_way.u_macro fakeram7_64x28 + FIXED ( 138780 151200 ) N ;
    - u_readout.u_banks.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 32724 1080 ) S ;
    - u_readout.u_banks.g_bank\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 59508 1080 ) FS ;
    - u_readout.u_banks.g_bank\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 76248 1080 ) S ;
    - u_readout.u_banks.g_bank\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 103032 1080 ) FS ;
    - u_readout.u_banks.g_bank\[4\].u_sram.u_macro fakeram_256x128 + FIXED ( 119772 1080 ) S ;
    - u_readout.u_banks.g_bank\[5\].u_sram.u_macro fakeram_256x128 + FIXED ( 184572 1080 ) FS ;
    - u_readout.u_banks.g_bank\[6\].u_sram.u_macro fakeram_256x128 + FIXED ( 201312 1080 ) S ;
    - u_readout.u_banks.g_bank\[7\].u_sram.u_macro fakeram_256x128 + FIXED ( 228096 1080 ) FS ;
    - u_coord.frag_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 20034 140130 ) N ;
    - u_coord._1_ NAND2xp5_ASAP7_75t_R + PLACED ( 21654 140130 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 19980 140130 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 176508 ) N ;
    - sc_frag_valid + NET sc_frag_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 140508 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 147132 178428 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 267528 89628 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 267528 87804 ) N ;
END PINS
BLOCKAGES 9 ;
    - LAYER M1 RECT ( 148542 50464 ) ( 172542 74464 ) ;
    - LAYER M2 RECT ( 148542 50464 ) ( 172542 74464 ) ;
    - LAYER M3 RECT ( 148542 50464 ) ( 172542 74464 ) ;
    - LAYER M4 RECT ( 148542 50464 ) ( 172542 74464 ) ;
    - PLACEMENT + SOFT RECT ( 148542 50464 ) ( 172542 74464 ) ;
    - PLACEMENT + SOFT RECT ( 49444 1080 ) ( 59508 85080 ) ;
    - PLACEMENT + SOFT RECT ( 92968 1080 ) ( 103032 85080 ) ;
    - PLACEMENT + SOFT RECT ( 136492 1080 ) ( 184572 85080 ) ;
    - PLACEMENT + SOFT RECT ( 218032 1080 ) ( 228096 85080 ) ;
END BLOCKAGES
END DESIGN

# ===========================================================================
# keepout.def - M3 wire, M3 to M4 via and M2 rail in the keep-out
# ===========================================================================

# Written by scripts/layout_cases.py.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN elnath_tmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 267732 178470 ) ;
VIAS 4 ;
    - via1_2_720_18_1_20_36_36 + VIARULE M2_M1 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18 + ENCLOSURE 0 0 2 0 + ROWCOL 1 20 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 47 ;
    - TAP_200 TAPCELL_ASAP7_75t_R + FIXED ( 130000 55080 ) N ;
    - u_logic.c_0 INVx1_ASAP7_75t_R + PLACED ( 132000 55080 ) N ;
    - u_logic.c_1 NAND2xp5_ASAP7_75t_R + PLACED ( 134400 55080 ) N ;
    - u_logic.c_2 AO21x1_ASAP7_75t_SL + PLACED ( 136800 55080 ) N ;
    - u_logic.c_3 NOR2xp33_ASAP7_75t_R + PLACED ( 139200 55080 ) N ;
    - u_logic.c_4 SDFHx1_ASAP7_75t_R + PLACED ( 141600 55080 ) N ;
    - u_logic.c_5 BUFx2_ASAP7_75t_SL + PLACED ( 144000 55080 ) N ;
    - FILLER_200 FILLERxp5_ASAP7_75t_R + PLACED ( 146000 55080 ) N ;
    - DECAP_200 DECAPx1_ASAP7_75t_R + PLACED ( 146100 55080 ) N ;
    - TAP_220 TAPCELL_ASAP7_75t_R + FIXED ( 130000 60480 ) N ;
    - u_logic.c_6 INVx1_ASAP7_75t_R + PLACED ( 132000 60480 ) N ;
    - u_logic.c_7 NAND2xp5_ASAP7_75t_R + PLACED ( 134400 60480 ) N ;
    - u_logic.c_8 AO21x1_ASAP7_75t_SL + PLACED ( 136800 60480 ) N ;
    - u_logic.c_9 NOR2xp33_ASAP7_75t_R + PLACED ( 139200 60480 ) N ;
    - u_logic.c_10 SDFHx1_ASAP7_75t_R + PLACED ( 141600 60480 ) N ;
    - u_logic.c_11 BUFx2_ASAP7_75t_SL + PLACED ( 144000 60480 ) N ;
    - FILLER_220 FILLERxp5_ASAP7_75t_R + PLACED ( 146000 60480 ) N ;
    - DECAP_220 DECAPx1_ASAP7_75t_R + PLACED ( 146100 60480 ) N ;
    - TAP_240 TAPCELL_ASAP7_75t_R + FIXED ( 130000 65880 ) N ;
    - u_logic.c_12 INVx1_ASAP7_75t_R + PLACED ( 132000 65880 ) N ;
    - u_logic.c_13 NAND2xp5_ASAP7_75t_R + PLACED ( 134400 65880 ) N ;
    - u_logic.c_14 AO21x1_ASAP7_75t_SL + PLACED ( 136800 65880 ) N ;
    - u_logic.c_15 NOR2xp33_ASAP7_75t_R + PLACED ( 139200 65880 ) N ;
    - u_logic.c_16 SDFHx1_ASAP7_75t_R + PLACED ( 141600 65880 ) N ;
    - u_logic.c_17 BUFx2_ASAP7_75t_SL + PLACED ( 144000 65880 ) N ;
    - FILLER_240 FILLERxp5_ASAP7_75t_R + PLACED ( 146000 65880 ) N ;
    - DECAP_240 DECAPx1_ASAP7_75t_R + PLACED ( 146100 65880 ) N ;
    - TAP_260 TAPCELL_ASAP7_75t_R + FIXED ( 130000 71280 ) N ;
    - u_logic.c_18 INVx1_ASAP7_75t_R + PLACED ( 132000 71280 ) N ;
    - u_logic.c_19 NAND2xp5_ASAP7_75t_R + PLACED ( 134400 71280 ) N ;
    - u_logic.c_20 AO21x1_ASAP7_75t_SL + PLACED ( 136800 71280 ) N ;
    - u_logic.c_21 NOR2xp33_ASAP7_75t_R + PLACED ( 139200 71280 ) N ;
    - u_logic.c_22 SDFHx1_ASAP7_75t_R + PLACED ( 141600 71280 ) N ;
    - u_logic.c_23 BUFx2_ASAP7_75t_SL + PLACED ( 144000 71280 ) N ;
    - FILLER_260 FILLERxp5_ASAP7_75t_R + PLACED ( 146000 71280 ) N ;
    - DECAP_260 DECAPx1_ASAP7_75t_R + PLACED ( 146100 71280 ) N ;
    - clkbuf_0 BUFx2_ASAP7_75t_R + PLACED ( 131000 63180 ) N ;
    - u_logic.gate ICGx1_ASAP7_75t_R + PLACED ( 131000 64260 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 136000 63180 ) N ;
    - spare_0_nand2 NAND2xp33_ASAP7_75t_R + PLACED ( 136162 63180 ) N ;
    - spare_0_nor2 NOR2xp33_ASAP7_75t_R + PLACED ( 136378 63180 ) N ;
    - spare_0_inv INVx1_ASAP7_75t_R + PLACED ( 136594 63180 ) N ;
    - spare_0_mux AO22x1_ASAP7_75t_R + PLACED ( 136756 63180 ) N ;
    - spare_0_aoi22 AOI22xp33_ASAP7_75t_R + PLACED ( 137242 63180 ) N ;
    - spare_0_xor2 XOR2xp5_ASAP7_75t_R + PLACED ( 137566 63180 ) N ;
    - spare_0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 138052 63180 ) N ;
    - spare_0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 139402 63180 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 63315 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 267690 66000 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 148639 50464 ) ( 172639 74464 ) ;
    - LAYER M2 RECT ( 148639 50464 ) ( 172639 74464 ) ;
    - LAYER M3 RECT ( 148639 50464 ) ( 172639 74464 ) ;
    - LAYER M4 RECT ( 148639 50464 ) ( 172639 74464 ) ;
    - PLACEMENT RECT ( 148639 50464 ) ( 172639 74464 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 130000 55080 ) ( 146639 55080 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 130000 55080 ) ( 146639 55080 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 138000 55080 ) via1_2_720_18_1_20_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 130000 60480 ) ( 146639 60480 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 130000 60480 ) ( 146639 60480 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 138000 60480 ) via1_2_720_18_1_20_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 130000 65880 ) ( 146639 65880 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 130000 65880 ) ( 146639 65880 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 138000 65880 ) via1_2_720_18_1_20_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 130000 71280 ) ( 146639 71280 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 130000 71280 ) ( 146639 71280 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 138000 71280 ) via1_2_720_18_1_20_36_36
      NEW M5 120 + SHAPE STRIPE ( 155000 1080 ) ( 155000 177390 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 146639 62370 ) ( 175000 62370 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 130000 55350 ) ( 146639 55350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 130000 55350 ) ( 146639 55350 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 138000 55350 ) via1_2_720_18_1_20_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 130000 60750 ) ( 146639 60750 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 130000 60750 ) ( 146639 60750 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 138000 60750 ) via1_2_720_18_1_20_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 130000 66150 ) ( 146639 66150 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 130000 66150 ) ( 146639 66150 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 138000 66150 ) via1_2_720_18_1_20_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 130000 71550 ) ( 146639 71550 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 130000 71550 ) ( 146639 71550 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 138000 71550 ) via1_2_720_18_1_20_36_36
      NEW M5 120 + SHAPE STRIPE ( 155270 1080 ) ( 155270 177390 ) ;
END SPECIALNETS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0 A )
      + USE CLOCK
      + ROUTED M4 ( 120000 63315 ) ( 131100 63315 ) VIA34_1_2_58_52 ;
    - clk_core_buffered ( clkbuf_0 Y ) ( u_logic.gate CLK ) ( spare_0_flop0 CLK ) ( spare_0_flop1 CLK ) ( u_logic.c_4 CLK ) ( u_logic.c_10 CLK ) ( u_logic.c_16 CLK )
      + USE CLOCK
      + ROUTED M2 ( 131200 63315 ) ( 145000 63315 ) VIA23_1_3_36_36
      NEW M3 ( 145000 63315 ) ( 145000 71415 ) ;
    - gated_clk ( u_logic.gate GCLK ) ( u_logic.c_22 CLK )
      + USE CLOCK
      + ROUTED M2 ( 131900 64395 ) ( 144500 64395 ) ;
    - scan_en ( PIN scan_en ) ( spare_0_flop0 SE ) ( spare_0_flop1 SE ) ( u_logic.gate SE )
      + USE SIGNAL
      + ROUTED M4 ( 146000 66000 ) ( 140000 66000 ) ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_nand2 A ) ( spare_0_nand2 B ) ( spare_0_nor2 A ) ( spare_0_nor2 B ) ( spare_0_inv A ) ( spare_0_mux A1 ) ( spare_0_mux A2 ) ( spare_0_mux B1 ) ( spare_0_mux B2 ) ( spare_0_aoi22 A1 ) ( spare_0_aoi22 A2 ) ( spare_0_aoi22 B1 ) ( spare_0_aoi22 B2 ) ( spare_0_xor2 A ) ( spare_0_xor2 B ) ( spare_0_flop0 D ) ( spare_0_flop0 SI ) ( spare_0_flop1 D ) ( spare_0_flop1 SI )
      + USE SIGNAL
      + ROUTED M2 ( 136100 63315 ) ( 140600 63315 ) ;
    - crossbar_0 ( u_logic.c_4 QN ) ( u_logic.c_1 A )
      + USE SIGNAL
      + ROUTED M2 ( 140000 60615 ) ( 146000 60615 ) VIA23_1_3_36_36
      NEW M3 ( 146000 60615 ) ( 146000 48000 ) VIA34_1_2_58_52
      NEW M4 ( 146000 48000 ) ( 160000 48000 ) VIA45_1_2_58_58
      NEW M5 ( 160000 48000 ) ( 160000 80000 ) VIA45_1_2_58_58
      NEW M4 ( 160000 80000 ) ( 140000 80000 )
      NEW M3 ( 150000 60000 ) ( 150000 65000 ) VIA34_1_2_58_52 ;
END NETS
END DESIGN

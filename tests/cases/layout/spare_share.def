# ===========================================================================
# spare_share.def - one spare group among 470 cells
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
COMPONENTS 467 ;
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
    - u_fill_logic.c_0 INVx1_ASAP7_75t_R + PLACED ( 132000 55620 ) N ;
    - u_fill_logic.c_1 INVx1_ASAP7_75t_R + PLACED ( 132216 55620 ) N ;
    - u_fill_logic.c_2 INVx1_ASAP7_75t_R + PLACED ( 132432 55620 ) N ;
    - u_fill_logic.c_3 INVx1_ASAP7_75t_R + PLACED ( 132648 55620 ) N ;
    - u_fill_logic.c_4 INVx1_ASAP7_75t_R + PLACED ( 132864 55620 ) N ;
    - u_fill_logic.c_5 INVx1_ASAP7_75t_R + PLACED ( 133080 55620 ) N ;
    - u_fill_logic.c_6 INVx1_ASAP7_75t_R + PLACED ( 133296 55620 ) N ;
    - u_fill_logic.c_7 INVx1_ASAP7_75t_R + PLACED ( 133512 55620 ) N ;
    - u_fill_logic.c_8 INVx1_ASAP7_75t_R + PLACED ( 133728 55620 ) N ;
    - u_fill_logic.c_9 INVx1_ASAP7_75t_R + PLACED ( 133944 55620 ) N ;
    - u_fill_logic.c_10 INVx1_ASAP7_75t_R + PLACED ( 134160 55620 ) N ;
    - u_fill_logic.c_11 INVx1_ASAP7_75t_R + PLACED ( 134376 55620 ) N ;
    - u_fill_logic.c_12 INVx1_ASAP7_75t_R + PLACED ( 134592 55620 ) N ;
    - u_fill_logic.c_13 INVx1_ASAP7_75t_R + PLACED ( 134808 55620 ) N ;
    - u_fill_logic.c_14 INVx1_ASAP7_75t_R + PLACED ( 135024 55620 ) N ;
    - u_fill_logic.c_15 INVx1_ASAP7_75t_R + PLACED ( 135240 55620 ) N ;
    - u_fill_logic.c_16 INVx1_ASAP7_75t_R + PLACED ( 135456 55620 ) N ;
    - u_fill_logic.c_17 INVx1_ASAP7_75t_R + PLACED ( 135672 55620 ) N ;
    - u_fill_logic.c_18 INVx1_ASAP7_75t_R + PLACED ( 135888 55620 ) N ;
    - u_fill_logic.c_19 INVx1_ASAP7_75t_R + PLACED ( 136104 55620 ) N ;
    - u_fill_logic.c_20 INVx1_ASAP7_75t_R + PLACED ( 136320 55620 ) N ;
    - u_fill_logic.c_21 INVx1_ASAP7_75t_R + PLACED ( 136536 55620 ) N ;
    - u_fill_logic.c_22 INVx1_ASAP7_75t_R + PLACED ( 136752 55620 ) N ;
    - u_fill_logic.c_23 INVx1_ASAP7_75t_R + PLACED ( 136968 55620 ) N ;
    - u_fill_logic.c_24 INVx1_ASAP7_75t_R + PLACED ( 137184 55620 ) N ;
    - u_fill_logic.c_25 INVx1_ASAP7_75t_R + PLACED ( 137400 55620 ) N ;
    - u_fill_logic.c_26 INVx1_ASAP7_75t_R + PLACED ( 137616 55620 ) N ;
    - u_fill_logic.c_27 INVx1_ASAP7_75t_R + PLACED ( 137832 55620 ) N ;
    - u_fill_logic.c_28 INVx1_ASAP7_75t_R + PLACED ( 138048 55620 ) N ;
    - u_fill_logic.c_29 INVx1_ASAP7_75t_R + PLACED ( 138264 55620 ) N ;
    - u_fill_logic.c_30 INVx1_ASAP7_75t_R + PLACED ( 138480 55620 ) N ;
    - u_fill_logic.c_31 INVx1_ASAP7_75t_R + PLACED ( 138696 55620 ) N ;
    - u_fill_logic.c_32 INVx1_ASAP7_75t_R + PLACED ( 138912 55620 ) N ;
    - u_fill_logic.c_33 INVx1_ASAP7_75t_R + PLACED ( 139128 55620 ) N ;
    - u_fill_logic.c_34 INVx1_ASAP7_75t_R + PLACED ( 139344 55620 ) N ;
    - u_fill_logic.c_35 INVx1_ASAP7_75t_R + PLACED ( 139560 55620 ) N ;
    - u_fill_logic.c_36 INVx1_ASAP7_75t_R + PLACED ( 139776 55620 ) N ;
    - u_fill_logic.c_37 INVx1_ASAP7_75t_R + PLACED ( 139992 55620 ) N ;
    - u_fill_logic.c_38 INVx1_ASAP7_75t_R + PLACED ( 140208 55620 ) N ;
    - u_fill_logic.c_39 INVx1_ASAP7_75t_R + PLACED ( 140424 55620 ) N ;
    - u_fill_logic.c_40 INVx1_ASAP7_75t_R + PLACED ( 140640 55620 ) N ;
    - u_fill_logic.c_41 INVx1_ASAP7_75t_R + PLACED ( 140856 55620 ) N ;
    - u_fill_logic.c_42 INVx1_ASAP7_75t_R + PLACED ( 141072 55620 ) N ;
    - u_fill_logic.c_43 INVx1_ASAP7_75t_R + PLACED ( 141288 55620 ) N ;
    - u_fill_logic.c_44 INVx1_ASAP7_75t_R + PLACED ( 141504 55620 ) N ;
    - u_fill_logic.c_45 INVx1_ASAP7_75t_R + PLACED ( 141720 55620 ) N ;
    - u_fill_logic.c_46 INVx1_ASAP7_75t_R + PLACED ( 141936 55620 ) N ;
    - u_fill_logic.c_47 INVx1_ASAP7_75t_R + PLACED ( 142152 55620 ) N ;
    - u_fill_logic.c_48 INVx1_ASAP7_75t_R + PLACED ( 142368 55620 ) N ;
    - u_fill_logic.c_49 INVx1_ASAP7_75t_R + PLACED ( 142584 55620 ) N ;
    - u_fill_logic.c_50 INVx1_ASAP7_75t_R + PLACED ( 142800 55620 ) N ;
    - u_fill_logic.c_51 INVx1_ASAP7_75t_R + PLACED ( 143016 55620 ) N ;
    - u_fill_logic.c_52 INVx1_ASAP7_75t_R + PLACED ( 143232 55620 ) N ;
    - u_fill_logic.c_53 INVx1_ASAP7_75t_R + PLACED ( 143448 55620 ) N ;
    - u_fill_logic.c_54 INVx1_ASAP7_75t_R + PLACED ( 143664 55620 ) N ;
    - u_fill_logic.c_55 INVx1_ASAP7_75t_R + PLACED ( 143880 55620 ) N ;
    - u_fill_logic.c_56 INVx1_ASAP7_75t_R + PLACED ( 144096 55620 ) N ;
    - u_fill_logic.c_57 INVx1_ASAP7_75t_R + PLACED ( 144312 55620 ) N ;
    - u_fill_logic.c_58 INVx1_ASAP7_75t_R + PLACED ( 144528 55620 ) N ;
    - u_fill_logic.c_59 INVx1_ASAP7_75t_R + PLACED ( 144744 55620 ) N ;
    - u_fill_logic.c_60 INVx1_ASAP7_75t_R + PLACED ( 132000 55890 ) FS ;
    - u_fill_logic.c_61 INVx1_ASAP7_75t_R + PLACED ( 132216 55890 ) FS ;
    - u_fill_logic.c_62 INVx1_ASAP7_75t_R + PLACED ( 132432 55890 ) FS ;
    - u_fill_logic.c_63 INVx1_ASAP7_75t_R + PLACED ( 132648 55890 ) FS ;
    - u_fill_logic.c_64 INVx1_ASAP7_75t_R + PLACED ( 132864 55890 ) FS ;
    - u_fill_logic.c_65 INVx1_ASAP7_75t_R + PLACED ( 133080 55890 ) FS ;
    - u_fill_logic.c_66 INVx1_ASAP7_75t_R + PLACED ( 133296 55890 ) FS ;
    - u_fill_logic.c_67 INVx1_ASAP7_75t_R + PLACED ( 133512 55890 ) FS ;
    - u_fill_logic.c_68 INVx1_ASAP7_75t_R + PLACED ( 133728 55890 ) FS ;
    - u_fill_logic.c_69 INVx1_ASAP7_75t_R + PLACED ( 133944 55890 ) FS ;
    - u_fill_logic.c_70 INVx1_ASAP7_75t_R + PLACED ( 134160 55890 ) FS ;
    - u_fill_logic.c_71 INVx1_ASAP7_75t_R + PLACED ( 134376 55890 ) FS ;
    - u_fill_logic.c_72 INVx1_ASAP7_75t_R + PLACED ( 134592 55890 ) FS ;
    - u_fill_logic.c_73 INVx1_ASAP7_75t_R + PLACED ( 134808 55890 ) FS ;
    - u_fill_logic.c_74 INVx1_ASAP7_75t_R + PLACED ( 135024 55890 ) FS ;
    - u_fill_logic.c_75 INVx1_ASAP7_75t_R + PLACED ( 135240 55890 ) FS ;
    - u_fill_logic.c_76 INVx1_ASAP7_75t_R + PLACED ( 135456 55890 ) FS ;
    - u_fill_logic.c_77 INVx1_ASAP7_75t_R + PLACED ( 135672 55890 ) FS ;
    - u_fill_logic.c_78 INVx1_ASAP7_75t_R + PLACED ( 135888 55890 ) FS ;
    - u_fill_logic.c_79 INVx1_ASAP7_75t_R + PLACED ( 136104 55890 ) FS ;
    - u_fill_logic.c_80 INVx1_ASAP7_75t_R + PLACED ( 136320 55890 ) FS ;
    - u_fill_logic.c_81 INVx1_ASAP7_75t_R + PLACED ( 136536 55890 ) FS ;
    - u_fill_logic.c_82 INVx1_ASAP7_75t_R + PLACED ( 136752 55890 ) FS ;
    - u_fill_logic.c_83 INVx1_ASAP7_75t_R + PLACED ( 136968 55890 ) FS ;
    - u_fill_logic.c_84 INVx1_ASAP7_75t_R + PLACED ( 137184 55890 ) FS ;
    - u_fill_logic.c_85 INVx1_ASAP7_75t_R + PLACED ( 137400 55890 ) FS ;
    - u_fill_logic.c_86 INVx1_ASAP7_75t_R + PLACED ( 137616 55890 ) FS ;
    - u_fill_logic.c_87 INVx1_ASAP7_75t_R + PLACED ( 137832 55890 ) FS ;
    - u_fill_logic.c_88 INVx1_ASAP7_75t_R + PLACED ( 138048 55890 ) FS ;
    - u_fill_logic.c_89 INVx1_ASAP7_75t_R + PLACED ( 138264 55890 ) FS ;
    - u_fill_logic.c_90 INVx1_ASAP7_75t_R + PLACED ( 138480 55890 ) FS ;
    - u_fill_logic.c_91 INVx1_ASAP7_75t_R + PLACED ( 138696 55890 ) FS ;
    - u_fill_logic.c_92 INVx1_ASAP7_75t_R + PLACED ( 138912 55890 ) FS ;
    - u_fill_logic.c_93 INVx1_ASAP7_75t_R + PLACED ( 139128 55890 ) FS ;
    - u_fill_logic.c_94 INVx1_ASAP7_75t_R + PLACED ( 139344 55890 ) FS ;
    - u_fill_logic.c_95 INVx1_ASAP7_75t_R + PLACED ( 139560 55890 ) FS ;
    - u_fill_logic.c_96 INVx1_ASAP7_75t_R + PLACED ( 139776 55890 ) FS ;
    - u_fill_logic.c_97 INVx1_ASAP7_75t_R + PLACED ( 139992 55890 ) FS ;
    - u_fill_logic.c_98 INVx1_ASAP7_75t_R + PLACED ( 140208 55890 ) FS ;
    - u_fill_logic.c_99 INVx1_ASAP7_75t_R + PLACED ( 140424 55890 ) FS ;
    - u_fill_logic.c_100 INVx1_ASAP7_75t_R + PLACED ( 140640 55890 ) FS ;
    - u_fill_logic.c_101 INVx1_ASAP7_75t_R + PLACED ( 140856 55890 ) FS ;
    - u_fill_logic.c_102 INVx1_ASAP7_75t_R + PLACED ( 141072 55890 ) FS ;
    - u_fill_logic.c_103 INVx1_ASAP7_75t_R + PLACED ( 141288 55890 ) FS ;
    - u_fill_logic.c_104 INVx1_ASAP7_75t_R + PLACED ( 141504 55890 ) FS ;
    - u_fill_logic.c_105 INVx1_ASAP7_75t_R + PLACED ( 141720 55890 ) FS ;
    - u_fill_logic.c_106 INVx1_ASAP7_75t_R + PLACED ( 141936 55890 ) FS ;
    - u_fill_logic.c_107 INVx1_ASAP7_75t_R + PLACED ( 142152 55890 ) FS ;
    - u_fill_logic.c_108 INVx1_ASAP7_75t_R + PLACED ( 142368 55890 ) FS ;
    - u_fill_logic.c_109 INVx1_ASAP7_75t_R + PLACED ( 142584 55890 ) FS ;
    - u_fill_logic.c_110 INVx1_ASAP7_75t_R + PLACED ( 142800 55890 ) FS ;
    - u_fill_logic.c_111 INVx1_ASAP7_75t_R + PLACED ( 143016 55890 ) FS ;
    - u_fill_logic.c_112 INVx1_ASAP7_75t_R + PLACED ( 143232 55890 ) FS ;
    - u_fill_logic.c_113 INVx1_ASAP7_75t_R + PLACED ( 143448 55890 ) FS ;
    - u_fill_logic.c_114 INVx1_ASAP7_75t_R + PLACED ( 143664 55890 ) FS ;
    - u_fill_logic.c_115 INVx1_ASAP7_75t_R + PLACED ( 143880 55890 ) FS ;
    - u_fill_logic.c_116 INVx1_ASAP7_75t_R + PLACED ( 144096 55890 ) FS ;
    - u_fill_logic.c_117 INVx1_ASAP7_75t_R + PLACED ( 144312 55890 ) FS ;
    - u_fill_logic.c_118 INVx1_ASAP7_75t_R + PLACED ( 144528 55890 ) FS ;
    - u_fill_logic.c_119 INVx1_ASAP7_75t_R + PLACED ( 144744 55890 ) FS ;
    - u_fill_logic.c_120 INVx1_ASAP7_75t_R + PLACED ( 132000 56160 ) N ;
    - u_fill_logic.c_121 INVx1_ASAP7_75t_R + PLACED ( 132216 56160 ) N ;
    - u_fill_logic.c_122 INVx1_ASAP7_75t_R + PLACED ( 132432 56160 ) N ;
    - u_fill_logic.c_123 INVx1_ASAP7_75t_R + PLACED ( 132648 56160 ) N ;
    - u_fill_logic.c_124 INVx1_ASAP7_75t_R + PLACED ( 132864 56160 ) N ;
    - u_fill_logic.c_125 INVx1_ASAP7_75t_R + PLACED ( 133080 56160 ) N ;
    - u_fill_logic.c_126 INVx1_ASAP7_75t_R + PLACED ( 133296 56160 ) N ;
    - u_fill_logic.c_127 INVx1_ASAP7_75t_R + PLACED ( 133512 56160 ) N ;
    - u_fill_logic.c_128 INVx1_ASAP7_75t_R + PLACED ( 133728 56160 ) N ;
    - u_fill_logic.c_129 INVx1_ASAP7_75t_R + PLACED ( 133944 56160 ) N ;
    - u_fill_logic.c_130 INVx1_ASAP7_75t_R + PLACED ( 134160 56160 ) N ;
    - u_fill_logic.c_131 INVx1_ASAP7_75t_R + PLACED ( 134376 56160 ) N ;
    - u_fill_logic.c_132 INVx1_ASAP7_75t_R + PLACED ( 134592 56160 ) N ;
    - u_fill_logic.c_133 INVx1_ASAP7_75t_R + PLACED ( 134808 56160 ) N ;
    - u_fill_logic.c_134 INVx1_ASAP7_75t_R + PLACED ( 135024 56160 ) N ;
    - u_fill_logic.c_135 INVx1_ASAP7_75t_R + PLACED ( 135240 56160 ) N ;
    - u_fill_logic.c_136 INVx1_ASAP7_75t_R + PLACED ( 135456 56160 ) N ;
    - u_fill_logic.c_137 INVx1_ASAP7_75t_R + PLACED ( 135672 56160 ) N ;
    - u_fill_logic.c_138 INVx1_ASAP7_75t_R + PLACED ( 135888 56160 ) N ;
    - u_fill_logic.c_139 INVx1_ASAP7_75t_R + PLACED ( 136104 56160 ) N ;
    - u_fill_logic.c_140 INVx1_ASAP7_75t_R + PLACED ( 136320 56160 ) N ;
    - u_fill_logic.c_141 INVx1_ASAP7_75t_R + PLACED ( 136536 56160 ) N ;
    - u_fill_logic.c_142 INVx1_ASAP7_75t_R + PLACED ( 136752 56160 ) N ;
    - u_fill_logic.c_143 INVx1_ASAP7_75t_R + PLACED ( 136968 56160 ) N ;
    - u_fill_logic.c_144 INVx1_ASAP7_75t_R + PLACED ( 137184 56160 ) N ;
    - u_fill_logic.c_145 INVx1_ASAP7_75t_R + PLACED ( 137400 56160 ) N ;
    - u_fill_logic.c_146 INVx1_ASAP7_75t_R + PLACED ( 137616 56160 ) N ;
    - u_fill_logic.c_147 INVx1_ASAP7_75t_R + PLACED ( 137832 56160 ) N ;
    - u_fill_logic.c_148 INVx1_ASAP7_75t_R + PLACED ( 138048 56160 ) N ;
    - u_fill_logic.c_149 INVx1_ASAP7_75t_R + PLACED ( 138264 56160 ) N ;
    - u_fill_logic.c_150 INVx1_ASAP7_75t_R + PLACED ( 138480 56160 ) N ;
    - u_fill_logic.c_151 INVx1_ASAP7_75t_R + PLACED ( 138696 56160 ) N ;
    - u_fill_logic.c_152 INVx1_ASAP7_75t_R + PLACED ( 138912 56160 ) N ;
    - u_fill_logic.c_153 INVx1_ASAP7_75t_R + PLACED ( 139128 56160 ) N ;
    - u_fill_logic.c_154 INVx1_ASAP7_75t_R + PLACED ( 139344 56160 ) N ;
    - u_fill_logic.c_155 INVx1_ASAP7_75t_R + PLACED ( 139560 56160 ) N ;
    - u_fill_logic.c_156 INVx1_ASAP7_75t_R + PLACED ( 139776 56160 ) N ;
    - u_fill_logic.c_157 INVx1_ASAP7_75t_R + PLACED ( 139992 56160 ) N ;
    - u_fill_logic.c_158 INVx1_ASAP7_75t_R + PLACED ( 140208 56160 ) N ;
    - u_fill_logic.c_159 INVx1_ASAP7_75t_R + PLACED ( 140424 56160 ) N ;
    - u_fill_logic.c_160 INVx1_ASAP7_75t_R + PLACED ( 140640 56160 ) N ;
    - u_fill_logic.c_161 INVx1_ASAP7_75t_R + PLACED ( 140856 56160 ) N ;
    - u_fill_logic.c_162 INVx1_ASAP7_75t_R + PLACED ( 141072 56160 ) N ;
    - u_fill_logic.c_163 INVx1_ASAP7_75t_R + PLACED ( 141288 56160 ) N ;
    - u_fill_logic.c_164 INVx1_ASAP7_75t_R + PLACED ( 141504 56160 ) N ;
    - u_fill_logic.c_165 INVx1_ASAP7_75t_R + PLACED ( 141720 56160 ) N ;
    - u_fill_logic.c_166 INVx1_ASAP7_75t_R + PLACED ( 141936 56160 ) N ;
    - u_fill_logic.c_167 INVx1_ASAP7_75t_R + PLACED ( 142152 56160 ) N ;
    - u_fill_logic.c_168 INVx1_ASAP7_75t_R + PLACED ( 142368 56160 ) N ;
    - u_fill_logic.c_169 INVx1_ASAP7_75t_R + PLACED ( 142584 56160 ) N ;
    - u_fill_logic.c_170 INVx1_ASAP7_75t_R + PLACED ( 142800 56160 ) N ;
    - u_fill_logic.c_171 INVx1_ASAP7_75t_R + PLACED ( 143016 56160 ) N ;
    - u_fill_logic.c_172 INVx1_ASAP7_75t_R + PLACED ( 143232 56160 ) N ;
    - u_fill_logic.c_173 INVx1_ASAP7_75t_R + PLACED ( 143448 56160 ) N ;
    - u_fill_logic.c_174 INVx1_ASAP7_75t_R + PLACED ( 143664 56160 ) N ;
    - u_fill_logic.c_175 INVx1_ASAP7_75t_R + PLACED ( 143880 56160 ) N ;
    - u_fill_logic.c_176 INVx1_ASAP7_75t_R + PLACED ( 144096 56160 ) N ;
    - u_fill_logic.c_177 INVx1_ASAP7_75t_R + PLACED ( 144312 56160 ) N ;
    - u_fill_logic.c_178 INVx1_ASAP7_75t_R + PLACED ( 144528 56160 ) N ;
    - u_fill_logic.c_179 INVx1_ASAP7_75t_R + PLACED ( 144744 56160 ) N ;
    - u_fill_logic.c_180 INVx1_ASAP7_75t_R + PLACED ( 132000 56430 ) FS ;
    - u_fill_logic.c_181 INVx1_ASAP7_75t_R + PLACED ( 132216 56430 ) FS ;
    - u_fill_logic.c_182 INVx1_ASAP7_75t_R + PLACED ( 132432 56430 ) FS ;
    - u_fill_logic.c_183 INVx1_ASAP7_75t_R + PLACED ( 132648 56430 ) FS ;
    - u_fill_logic.c_184 INVx1_ASAP7_75t_R + PLACED ( 132864 56430 ) FS ;
    - u_fill_logic.c_185 INVx1_ASAP7_75t_R + PLACED ( 133080 56430 ) FS ;
    - u_fill_logic.c_186 INVx1_ASAP7_75t_R + PLACED ( 133296 56430 ) FS ;
    - u_fill_logic.c_187 INVx1_ASAP7_75t_R + PLACED ( 133512 56430 ) FS ;
    - u_fill_logic.c_188 INVx1_ASAP7_75t_R + PLACED ( 133728 56430 ) FS ;
    - u_fill_logic.c_189 INVx1_ASAP7_75t_R + PLACED ( 133944 56430 ) FS ;
    - u_fill_logic.c_190 INVx1_ASAP7_75t_R + PLACED ( 134160 56430 ) FS ;
    - u_fill_logic.c_191 INVx1_ASAP7_75t_R + PLACED ( 134376 56430 ) FS ;
    - u_fill_logic.c_192 INVx1_ASAP7_75t_R + PLACED ( 134592 56430 ) FS ;
    - u_fill_logic.c_193 INVx1_ASAP7_75t_R + PLACED ( 134808 56430 ) FS ;
    - u_fill_logic.c_194 INVx1_ASAP7_75t_R + PLACED ( 135024 56430 ) FS ;
    - u_fill_logic.c_195 INVx1_ASAP7_75t_R + PLACED ( 135240 56430 ) FS ;
    - u_fill_logic.c_196 INVx1_ASAP7_75t_R + PLACED ( 135456 56430 ) FS ;
    - u_fill_logic.c_197 INVx1_ASAP7_75t_R + PLACED ( 135672 56430 ) FS ;
    - u_fill_logic.c_198 INVx1_ASAP7_75t_R + PLACED ( 135888 56430 ) FS ;
    - u_fill_logic.c_199 INVx1_ASAP7_75t_R + PLACED ( 136104 56430 ) FS ;
    - u_fill_logic.c_200 INVx1_ASAP7_75t_R + PLACED ( 136320 56430 ) FS ;
    - u_fill_logic.c_201 INVx1_ASAP7_75t_R + PLACED ( 136536 56430 ) FS ;
    - u_fill_logic.c_202 INVx1_ASAP7_75t_R + PLACED ( 136752 56430 ) FS ;
    - u_fill_logic.c_203 INVx1_ASAP7_75t_R + PLACED ( 136968 56430 ) FS ;
    - u_fill_logic.c_204 INVx1_ASAP7_75t_R + PLACED ( 137184 56430 ) FS ;
    - u_fill_logic.c_205 INVx1_ASAP7_75t_R + PLACED ( 137400 56430 ) FS ;
    - u_fill_logic.c_206 INVx1_ASAP7_75t_R + PLACED ( 137616 56430 ) FS ;
    - u_fill_logic.c_207 INVx1_ASAP7_75t_R + PLACED ( 137832 56430 ) FS ;
    - u_fill_logic.c_208 INVx1_ASAP7_75t_R + PLACED ( 138048 56430 ) FS ;
    - u_fill_logic.c_209 INVx1_ASAP7_75t_R + PLACED ( 138264 56430 ) FS ;
    - u_fill_logic.c_210 INVx1_ASAP7_75t_R + PLACED ( 138480 56430 ) FS ;
    - u_fill_logic.c_211 INVx1_ASAP7_75t_R + PLACED ( 138696 56430 ) FS ;
    - u_fill_logic.c_212 INVx1_ASAP7_75t_R + PLACED ( 138912 56430 ) FS ;
    - u_fill_logic.c_213 INVx1_ASAP7_75t_R + PLACED ( 139128 56430 ) FS ;
    - u_fill_logic.c_214 INVx1_ASAP7_75t_R + PLACED ( 139344 56430 ) FS ;
    - u_fill_logic.c_215 INVx1_ASAP7_75t_R + PLACED ( 139560 56430 ) FS ;
    - u_fill_logic.c_216 INVx1_ASAP7_75t_R + PLACED ( 139776 56430 ) FS ;
    - u_fill_logic.c_217 INVx1_ASAP7_75t_R + PLACED ( 139992 56430 ) FS ;
    - u_fill_logic.c_218 INVx1_ASAP7_75t_R + PLACED ( 140208 56430 ) FS ;
    - u_fill_logic.c_219 INVx1_ASAP7_75t_R + PLACED ( 140424 56430 ) FS ;
    - u_fill_logic.c_220 INVx1_ASAP7_75t_R + PLACED ( 140640 56430 ) FS ;
    - u_fill_logic.c_221 INVx1_ASAP7_75t_R + PLACED ( 140856 56430 ) FS ;
    - u_fill_logic.c_222 INVx1_ASAP7_75t_R + PLACED ( 141072 56430 ) FS ;
    - u_fill_logic.c_223 INVx1_ASAP7_75t_R + PLACED ( 141288 56430 ) FS ;
    - u_fill_logic.c_224 INVx1_ASAP7_75t_R + PLACED ( 141504 56430 ) FS ;
    - u_fill_logic.c_225 INVx1_ASAP7_75t_R + PLACED ( 141720 56430 ) FS ;
    - u_fill_logic.c_226 INVx1_ASAP7_75t_R + PLACED ( 141936 56430 ) FS ;
    - u_fill_logic.c_227 INVx1_ASAP7_75t_R + PLACED ( 142152 56430 ) FS ;
    - u_fill_logic.c_228 INVx1_ASAP7_75t_R + PLACED ( 142368 56430 ) FS ;
    - u_fill_logic.c_229 INVx1_ASAP7_75t_R + PLACED ( 142584 56430 ) FS ;
    - u_fill_logic.c_230 INVx1_ASAP7_75t_R + PLACED ( 142800 56430 ) FS ;
    - u_fill_logic.c_231 INVx1_ASAP7_75t_R + PLACED ( 143016 56430 ) FS ;
    - u_fill_logic.c_232 INVx1_ASAP7_75t_R + PLACED ( 143232 56430 ) FS ;
    - u_fill_logic.c_233 INVx1_ASAP7_75t_R + PLACED ( 143448 56430 ) FS ;
    - u_fill_logic.c_234 INVx1_ASAP7_75t_R + PLACED ( 143664 56430 ) FS ;
    - u_fill_logic.c_235 INVx1_ASAP7_75t_R + PLACED ( 143880 56430 ) FS ;
    - u_fill_logic.c_236 INVx1_ASAP7_75t_R + PLACED ( 144096 56430 ) FS ;
    - u_fill_logic.c_237 INVx1_ASAP7_75t_R + PLACED ( 144312 56430 ) FS ;
    - u_fill_logic.c_238 INVx1_ASAP7_75t_R + PLACED ( 144528 56430 ) FS ;
    - u_fill_logic.c_239 INVx1_ASAP7_75t_R + PLACED ( 144744 56430 ) FS ;
    - u_fill_logic.c_240 INVx1_ASAP7_75t_R + PLACED ( 132000 56700 ) N ;
    - u_fill_logic.c_241 INVx1_ASAP7_75t_R + PLACED ( 132216 56700 ) N ;
    - u_fill_logic.c_242 INVx1_ASAP7_75t_R + PLACED ( 132432 56700 ) N ;
    - u_fill_logic.c_243 INVx1_ASAP7_75t_R + PLACED ( 132648 56700 ) N ;
    - u_fill_logic.c_244 INVx1_ASAP7_75t_R + PLACED ( 132864 56700 ) N ;
    - u_fill_logic.c_245 INVx1_ASAP7_75t_R + PLACED ( 133080 56700 ) N ;
    - u_fill_logic.c_246 INVx1_ASAP7_75t_R + PLACED ( 133296 56700 ) N ;
    - u_fill_logic.c_247 INVx1_ASAP7_75t_R + PLACED ( 133512 56700 ) N ;
    - u_fill_logic.c_248 INVx1_ASAP7_75t_R + PLACED ( 133728 56700 ) N ;
    - u_fill_logic.c_249 INVx1_ASAP7_75t_R + PLACED ( 133944 56700 ) N ;
    - u_fill_logic.c_250 INVx1_ASAP7_75t_R + PLACED ( 134160 56700 ) N ;
    - u_fill_logic.c_251 INVx1_ASAP7_75t_R + PLACED ( 134376 56700 ) N ;
    - u_fill_logic.c_252 INVx1_ASAP7_75t_R + PLACED ( 134592 56700 ) N ;
    - u_fill_logic.c_253 INVx1_ASAP7_75t_R + PLACED ( 134808 56700 ) N ;
    - u_fill_logic.c_254 INVx1_ASAP7_75t_R + PLACED ( 135024 56700 ) N ;
    - u_fill_logic.c_255 INVx1_ASAP7_75t_R + PLACED ( 135240 56700 ) N ;
    - u_fill_logic.c_256 INVx1_ASAP7_75t_R + PLACED ( 135456 56700 ) N ;
    - u_fill_logic.c_257 INVx1_ASAP7_75t_R + PLACED ( 135672 56700 ) N ;
    - u_fill_logic.c_258 INVx1_ASAP7_75t_R + PLACED ( 135888 56700 ) N ;
    - u_fill_logic.c_259 INVx1_ASAP7_75t_R + PLACED ( 136104 56700 ) N ;
    - u_fill_logic.c_260 INVx1_ASAP7_75t_R + PLACED ( 136320 56700 ) N ;
    - u_fill_logic.c_261 INVx1_ASAP7_75t_R + PLACED ( 136536 56700 ) N ;
    - u_fill_logic.c_262 INVx1_ASAP7_75t_R + PLACED ( 136752 56700 ) N ;
    - u_fill_logic.c_263 INVx1_ASAP7_75t_R + PLACED ( 136968 56700 ) N ;
    - u_fill_logic.c_264 INVx1_ASAP7_75t_R + PLACED ( 137184 56700 ) N ;
    - u_fill_logic.c_265 INVx1_ASAP7_75t_R + PLACED ( 137400 56700 ) N ;
    - u_fill_logic.c_266 INVx1_ASAP7_75t_R + PLACED ( 137616 56700 ) N ;
    - u_fill_logic.c_267 INVx1_ASAP7_75t_R + PLACED ( 137832 56700 ) N ;
    - u_fill_logic.c_268 INVx1_ASAP7_75t_R + PLACED ( 138048 56700 ) N ;
    - u_fill_logic.c_269 INVx1_ASAP7_75t_R + PLACED ( 138264 56700 ) N ;
    - u_fill_logic.c_270 INVx1_ASAP7_75t_R + PLACED ( 138480 56700 ) N ;
    - u_fill_logic.c_271 INVx1_ASAP7_75t_R + PLACED ( 138696 56700 ) N ;
    - u_fill_logic.c_272 INVx1_ASAP7_75t_R + PLACED ( 138912 56700 ) N ;
    - u_fill_logic.c_273 INVx1_ASAP7_75t_R + PLACED ( 139128 56700 ) N ;
    - u_fill_logic.c_274 INVx1_ASAP7_75t_R + PLACED ( 139344 56700 ) N ;
    - u_fill_logic.c_275 INVx1_ASAP7_75t_R + PLACED ( 139560 56700 ) N ;
    - u_fill_logic.c_276 INVx1_ASAP7_75t_R + PLACED ( 139776 56700 ) N ;
    - u_fill_logic.c_277 INVx1_ASAP7_75t_R + PLACED ( 139992 56700 ) N ;
    - u_fill_logic.c_278 INVx1_ASAP7_75t_R + PLACED ( 140208 56700 ) N ;
    - u_fill_logic.c_279 INVx1_ASAP7_75t_R + PLACED ( 140424 56700 ) N ;
    - u_fill_logic.c_280 INVx1_ASAP7_75t_R + PLACED ( 140640 56700 ) N ;
    - u_fill_logic.c_281 INVx1_ASAP7_75t_R + PLACED ( 140856 56700 ) N ;
    - u_fill_logic.c_282 INVx1_ASAP7_75t_R + PLACED ( 141072 56700 ) N ;
    - u_fill_logic.c_283 INVx1_ASAP7_75t_R + PLACED ( 141288 56700 ) N ;
    - u_fill_logic.c_284 INVx1_ASAP7_75t_R + PLACED ( 141504 56700 ) N ;
    - u_fill_logic.c_285 INVx1_ASAP7_75t_R + PLACED ( 141720 56700 ) N ;
    - u_fill_logic.c_286 INVx1_ASAP7_75t_R + PLACED ( 141936 56700 ) N ;
    - u_fill_logic.c_287 INVx1_ASAP7_75t_R + PLACED ( 142152 56700 ) N ;
    - u_fill_logic.c_288 INVx1_ASAP7_75t_R + PLACED ( 142368 56700 ) N ;
    - u_fill_logic.c_289 INVx1_ASAP7_75t_R + PLACED ( 142584 56700 ) N ;
    - u_fill_logic.c_290 INVx1_ASAP7_75t_R + PLACED ( 142800 56700 ) N ;
    - u_fill_logic.c_291 INVx1_ASAP7_75t_R + PLACED ( 143016 56700 ) N ;
    - u_fill_logic.c_292 INVx1_ASAP7_75t_R + PLACED ( 143232 56700 ) N ;
    - u_fill_logic.c_293 INVx1_ASAP7_75t_R + PLACED ( 143448 56700 ) N ;
    - u_fill_logic.c_294 INVx1_ASAP7_75t_R + PLACED ( 143664 56700 ) N ;
    - u_fill_logic.c_295 INVx1_ASAP7_75t_R + PLACED ( 143880 56700 ) N ;
    - u_fill_logic.c_296 INVx1_ASAP7_75t_R + PLACED ( 144096 56700 ) N ;
    - u_fill_logic.c_297 INVx1_ASAP7_75t_R + PLACED ( 144312 56700 ) N ;
    - u_fill_logic.c_298 INVx1_ASAP7_75t_R + PLACED ( 144528 56700 ) N ;
    - u_fill_logic.c_299 INVx1_ASAP7_75t_R + PLACED ( 144744 56700 ) N ;
    - u_fill_logic.c_300 INVx1_ASAP7_75t_R + PLACED ( 132000 56970 ) FS ;
    - u_fill_logic.c_301 INVx1_ASAP7_75t_R + PLACED ( 132216 56970 ) FS ;
    - u_fill_logic.c_302 INVx1_ASAP7_75t_R + PLACED ( 132432 56970 ) FS ;
    - u_fill_logic.c_303 INVx1_ASAP7_75t_R + PLACED ( 132648 56970 ) FS ;
    - u_fill_logic.c_304 INVx1_ASAP7_75t_R + PLACED ( 132864 56970 ) FS ;
    - u_fill_logic.c_305 INVx1_ASAP7_75t_R + PLACED ( 133080 56970 ) FS ;
    - u_fill_logic.c_306 INVx1_ASAP7_75t_R + PLACED ( 133296 56970 ) FS ;
    - u_fill_logic.c_307 INVx1_ASAP7_75t_R + PLACED ( 133512 56970 ) FS ;
    - u_fill_logic.c_308 INVx1_ASAP7_75t_R + PLACED ( 133728 56970 ) FS ;
    - u_fill_logic.c_309 INVx1_ASAP7_75t_R + PLACED ( 133944 56970 ) FS ;
    - u_fill_logic.c_310 INVx1_ASAP7_75t_R + PLACED ( 134160 56970 ) FS ;
    - u_fill_logic.c_311 INVx1_ASAP7_75t_R + PLACED ( 134376 56970 ) FS ;
    - u_fill_logic.c_312 INVx1_ASAP7_75t_R + PLACED ( 134592 56970 ) FS ;
    - u_fill_logic.c_313 INVx1_ASAP7_75t_R + PLACED ( 134808 56970 ) FS ;
    - u_fill_logic.c_314 INVx1_ASAP7_75t_R + PLACED ( 135024 56970 ) FS ;
    - u_fill_logic.c_315 INVx1_ASAP7_75t_R + PLACED ( 135240 56970 ) FS ;
    - u_fill_logic.c_316 INVx1_ASAP7_75t_R + PLACED ( 135456 56970 ) FS ;
    - u_fill_logic.c_317 INVx1_ASAP7_75t_R + PLACED ( 135672 56970 ) FS ;
    - u_fill_logic.c_318 INVx1_ASAP7_75t_R + PLACED ( 135888 56970 ) FS ;
    - u_fill_logic.c_319 INVx1_ASAP7_75t_R + PLACED ( 136104 56970 ) FS ;
    - u_fill_logic.c_320 INVx1_ASAP7_75t_R + PLACED ( 136320 56970 ) FS ;
    - u_fill_logic.c_321 INVx1_ASAP7_75t_R + PLACED ( 136536 56970 ) FS ;
    - u_fill_logic.c_322 INVx1_ASAP7_75t_R + PLACED ( 136752 56970 ) FS ;
    - u_fill_logic.c_323 INVx1_ASAP7_75t_R + PLACED ( 136968 56970 ) FS ;
    - u_fill_logic.c_324 INVx1_ASAP7_75t_R + PLACED ( 137184 56970 ) FS ;
    - u_fill_logic.c_325 INVx1_ASAP7_75t_R + PLACED ( 137400 56970 ) FS ;
    - u_fill_logic.c_326 INVx1_ASAP7_75t_R + PLACED ( 137616 56970 ) FS ;
    - u_fill_logic.c_327 INVx1_ASAP7_75t_R + PLACED ( 137832 56970 ) FS ;
    - u_fill_logic.c_328 INVx1_ASAP7_75t_R + PLACED ( 138048 56970 ) FS ;
    - u_fill_logic.c_329 INVx1_ASAP7_75t_R + PLACED ( 138264 56970 ) FS ;
    - u_fill_logic.c_330 INVx1_ASAP7_75t_R + PLACED ( 138480 56970 ) FS ;
    - u_fill_logic.c_331 INVx1_ASAP7_75t_R + PLACED ( 138696 56970 ) FS ;
    - u_fill_logic.c_332 INVx1_ASAP7_75t_R + PLACED ( 138912 56970 ) FS ;
    - u_fill_logic.c_333 INVx1_ASAP7_75t_R + PLACED ( 139128 56970 ) FS ;
    - u_fill_logic.c_334 INVx1_ASAP7_75t_R + PLACED ( 139344 56970 ) FS ;
    - u_fill_logic.c_335 INVx1_ASAP7_75t_R + PLACED ( 139560 56970 ) FS ;
    - u_fill_logic.c_336 INVx1_ASAP7_75t_R + PLACED ( 139776 56970 ) FS ;
    - u_fill_logic.c_337 INVx1_ASAP7_75t_R + PLACED ( 139992 56970 ) FS ;
    - u_fill_logic.c_338 INVx1_ASAP7_75t_R + PLACED ( 140208 56970 ) FS ;
    - u_fill_logic.c_339 INVx1_ASAP7_75t_R + PLACED ( 140424 56970 ) FS ;
    - u_fill_logic.c_340 INVx1_ASAP7_75t_R + PLACED ( 140640 56970 ) FS ;
    - u_fill_logic.c_341 INVx1_ASAP7_75t_R + PLACED ( 140856 56970 ) FS ;
    - u_fill_logic.c_342 INVx1_ASAP7_75t_R + PLACED ( 141072 56970 ) FS ;
    - u_fill_logic.c_343 INVx1_ASAP7_75t_R + PLACED ( 141288 56970 ) FS ;
    - u_fill_logic.c_344 INVx1_ASAP7_75t_R + PLACED ( 141504 56970 ) FS ;
    - u_fill_logic.c_345 INVx1_ASAP7_75t_R + PLACED ( 141720 56970 ) FS ;
    - u_fill_logic.c_346 INVx1_ASAP7_75t_R + PLACED ( 141936 56970 ) FS ;
    - u_fill_logic.c_347 INVx1_ASAP7_75t_R + PLACED ( 142152 56970 ) FS ;
    - u_fill_logic.c_348 INVx1_ASAP7_75t_R + PLACED ( 142368 56970 ) FS ;
    - u_fill_logic.c_349 INVx1_ASAP7_75t_R + PLACED ( 142584 56970 ) FS ;
    - u_fill_logic.c_350 INVx1_ASAP7_75t_R + PLACED ( 142800 56970 ) FS ;
    - u_fill_logic.c_351 INVx1_ASAP7_75t_R + PLACED ( 143016 56970 ) FS ;
    - u_fill_logic.c_352 INVx1_ASAP7_75t_R + PLACED ( 143232 56970 ) FS ;
    - u_fill_logic.c_353 INVx1_ASAP7_75t_R + PLACED ( 143448 56970 ) FS ;
    - u_fill_logic.c_354 INVx1_ASAP7_75t_R + PLACED ( 143664 56970 ) FS ;
    - u_fill_logic.c_355 INVx1_ASAP7_75t_R + PLACED ( 143880 56970 ) FS ;
    - u_fill_logic.c_356 INVx1_ASAP7_75t_R + PLACED ( 144096 56970 ) FS ;
    - u_fill_logic.c_357 INVx1_ASAP7_75t_R + PLACED ( 144312 56970 ) FS ;
    - u_fill_logic.c_358 INVx1_ASAP7_75t_R + PLACED ( 144528 56970 ) FS ;
    - u_fill_logic.c_359 INVx1_ASAP7_75t_R + PLACED ( 144744 56970 ) FS ;
    - u_fill_logic.c_360 INVx1_ASAP7_75t_R + PLACED ( 132000 57240 ) N ;
    - u_fill_logic.c_361 INVx1_ASAP7_75t_R + PLACED ( 132216 57240 ) N ;
    - u_fill_logic.c_362 INVx1_ASAP7_75t_R + PLACED ( 132432 57240 ) N ;
    - u_fill_logic.c_363 INVx1_ASAP7_75t_R + PLACED ( 132648 57240 ) N ;
    - u_fill_logic.c_364 INVx1_ASAP7_75t_R + PLACED ( 132864 57240 ) N ;
    - u_fill_logic.c_365 INVx1_ASAP7_75t_R + PLACED ( 133080 57240 ) N ;
    - u_fill_logic.c_366 INVx1_ASAP7_75t_R + PLACED ( 133296 57240 ) N ;
    - u_fill_logic.c_367 INVx1_ASAP7_75t_R + PLACED ( 133512 57240 ) N ;
    - u_fill_logic.c_368 INVx1_ASAP7_75t_R + PLACED ( 133728 57240 ) N ;
    - u_fill_logic.c_369 INVx1_ASAP7_75t_R + PLACED ( 133944 57240 ) N ;
    - u_fill_logic.c_370 INVx1_ASAP7_75t_R + PLACED ( 134160 57240 ) N ;
    - u_fill_logic.c_371 INVx1_ASAP7_75t_R + PLACED ( 134376 57240 ) N ;
    - u_fill_logic.c_372 INVx1_ASAP7_75t_R + PLACED ( 134592 57240 ) N ;
    - u_fill_logic.c_373 INVx1_ASAP7_75t_R + PLACED ( 134808 57240 ) N ;
    - u_fill_logic.c_374 INVx1_ASAP7_75t_R + PLACED ( 135024 57240 ) N ;
    - u_fill_logic.c_375 INVx1_ASAP7_75t_R + PLACED ( 135240 57240 ) N ;
    - u_fill_logic.c_376 INVx1_ASAP7_75t_R + PLACED ( 135456 57240 ) N ;
    - u_fill_logic.c_377 INVx1_ASAP7_75t_R + PLACED ( 135672 57240 ) N ;
    - u_fill_logic.c_378 INVx1_ASAP7_75t_R + PLACED ( 135888 57240 ) N ;
    - u_fill_logic.c_379 INVx1_ASAP7_75t_R + PLACED ( 136104 57240 ) N ;
    - u_fill_logic.c_380 INVx1_ASAP7_75t_R + PLACED ( 136320 57240 ) N ;
    - u_fill_logic.c_381 INVx1_ASAP7_75t_R + PLACED ( 136536 57240 ) N ;
    - u_fill_logic.c_382 INVx1_ASAP7_75t_R + PLACED ( 136752 57240 ) N ;
    - u_fill_logic.c_383 INVx1_ASAP7_75t_R + PLACED ( 136968 57240 ) N ;
    - u_fill_logic.c_384 INVx1_ASAP7_75t_R + PLACED ( 137184 57240 ) N ;
    - u_fill_logic.c_385 INVx1_ASAP7_75t_R + PLACED ( 137400 57240 ) N ;
    - u_fill_logic.c_386 INVx1_ASAP7_75t_R + PLACED ( 137616 57240 ) N ;
    - u_fill_logic.c_387 INVx1_ASAP7_75t_R + PLACED ( 137832 57240 ) N ;
    - u_fill_logic.c_388 INVx1_ASAP7_75t_R + PLACED ( 138048 57240 ) N ;
    - u_fill_logic.c_389 INVx1_ASAP7_75t_R + PLACED ( 138264 57240 ) N ;
    - u_fill_logic.c_390 INVx1_ASAP7_75t_R + PLACED ( 138480 57240 ) N ;
    - u_fill_logic.c_391 INVx1_ASAP7_75t_R + PLACED ( 138696 57240 ) N ;
    - u_fill_logic.c_392 INVx1_ASAP7_75t_R + PLACED ( 138912 57240 ) N ;
    - u_fill_logic.c_393 INVx1_ASAP7_75t_R + PLACED ( 139128 57240 ) N ;
    - u_fill_logic.c_394 INVx1_ASAP7_75t_R + PLACED ( 139344 57240 ) N ;
    - u_fill_logic.c_395 INVx1_ASAP7_75t_R + PLACED ( 139560 57240 ) N ;
    - u_fill_logic.c_396 INVx1_ASAP7_75t_R + PLACED ( 139776 57240 ) N ;
    - u_fill_logic.c_397 INVx1_ASAP7_75t_R + PLACED ( 139992 57240 ) N ;
    - u_fill_logic.c_398 INVx1_ASAP7_75t_R + PLACED ( 140208 57240 ) N ;
    - u_fill_logic.c_399 INVx1_ASAP7_75t_R + PLACED ( 140424 57240 ) N ;
    - u_fill_logic.c_400 INVx1_ASAP7_75t_R + PLACED ( 140640 57240 ) N ;
    - u_fill_logic.c_401 INVx1_ASAP7_75t_R + PLACED ( 140856 57240 ) N ;
    - u_fill_logic.c_402 INVx1_ASAP7_75t_R + PLACED ( 141072 57240 ) N ;
    - u_fill_logic.c_403 INVx1_ASAP7_75t_R + PLACED ( 141288 57240 ) N ;
    - u_fill_logic.c_404 INVx1_ASAP7_75t_R + PLACED ( 141504 57240 ) N ;
    - u_fill_logic.c_405 INVx1_ASAP7_75t_R + PLACED ( 141720 57240 ) N ;
    - u_fill_logic.c_406 INVx1_ASAP7_75t_R + PLACED ( 141936 57240 ) N ;
    - u_fill_logic.c_407 INVx1_ASAP7_75t_R + PLACED ( 142152 57240 ) N ;
    - u_fill_logic.c_408 INVx1_ASAP7_75t_R + PLACED ( 142368 57240 ) N ;
    - u_fill_logic.c_409 INVx1_ASAP7_75t_R + PLACED ( 142584 57240 ) N ;
    - u_fill_logic.c_410 INVx1_ASAP7_75t_R + PLACED ( 142800 57240 ) N ;
    - u_fill_logic.c_411 INVx1_ASAP7_75t_R + PLACED ( 143016 57240 ) N ;
    - u_fill_logic.c_412 INVx1_ASAP7_75t_R + PLACED ( 143232 57240 ) N ;
    - u_fill_logic.c_413 INVx1_ASAP7_75t_R + PLACED ( 143448 57240 ) N ;
    - u_fill_logic.c_414 INVx1_ASAP7_75t_R + PLACED ( 143664 57240 ) N ;
    - u_fill_logic.c_415 INVx1_ASAP7_75t_R + PLACED ( 143880 57240 ) N ;
    - u_fill_logic.c_416 INVx1_ASAP7_75t_R + PLACED ( 144096 57240 ) N ;
    - u_fill_logic.c_417 INVx1_ASAP7_75t_R + PLACED ( 144312 57240 ) N ;
    - u_fill_logic.c_418 INVx1_ASAP7_75t_R + PLACED ( 144528 57240 ) N ;
    - u_fill_logic.c_419 INVx1_ASAP7_75t_R + PLACED ( 144744 57240 ) N ;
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
      NEW M5 120 + SHAPE STRIPE ( 155000 1080 ) ( 155000 177390 ) ;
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
      NEW M4 ( 160000 80000 ) ( 140000 80000 ) ;
END NETS
END DESIGN

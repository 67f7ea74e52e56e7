# ------------------------------------------------------------------
# bad_lane.def   Lane layout that breaks the floorplan rules
# ------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 43200 ) ;
ROW ROW_0 asap7sc7p5t 1080 540 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 810 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1350 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 1620 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 1890 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2160 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2430 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 2700 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 2970 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3240 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 3510 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 3780 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4050 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4320 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 4590 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 4860 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5130 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5400 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 5670 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 5940 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6210 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 6480 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 6750 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7020 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7290 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 7560 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 7830 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8100 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8370 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 8640 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 8910 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9180 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9450 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 9720 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 9990 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10260 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 10530 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 10800 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11070 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11340 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 11610 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 11880 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12150 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12420 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 12690 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 12960 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13230 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 13500 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 13770 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14040 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14310 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 14580 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 14850 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15120 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15390 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 15660 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 15930 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16200 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 16470 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 16740 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17010 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17280 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 17550 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 17820 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18090 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18360 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 18630 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 18900 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19170 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19440 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 19710 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 19980 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20250 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 20520 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 20790 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21060 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21330 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 21600 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 21870 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22140 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22410 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 22680 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 22950 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23220 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 23490 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 23760 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24030 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24300 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 24570 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 24840 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25110 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25380 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 25650 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 25920 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26190 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 26460 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 26730 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27000 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27270 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 27540 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 27810 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28350 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 28620 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 28890 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29160 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29430 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 29700 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 29970 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30240 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 30510 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 30780 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31050 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31320 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 31590 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 31860 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32130 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32400 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 32670 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 32940 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33210 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 33480 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 33750 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34020 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34290 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 34560 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 34830 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35100 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35370 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 35640 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 35910 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36180 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36450 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 36720 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 36990 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37260 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 37530 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 37800 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38070 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38340 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 38610 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 38880 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39150 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39420 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 39690 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 39960 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40230 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 40500 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 40770 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41040 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41310 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 41580 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 41850 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42120 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42390 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_rid.u_ram fakeram_256x64 + FIXED ( 12000 600 ) FS ;
    - keepout_intruder BUFx2_ASAP7_75t_L + PLACED ( 11016 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - hdr_in_slot[0] + NET hdr_in_slot[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 20052 ) N ;
    - hdr_out_valid + NET hdr_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 21012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 20016 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -42 ) ( 16 42 ) + PLACED ( 30020 42 ) N ;
END PINS
NETS 4 ;
    - hdr_in_slot[0] ( PIN hdr_in_slot[0] ) ;
    - hdr_out_valid ( PIN hdr_out_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN

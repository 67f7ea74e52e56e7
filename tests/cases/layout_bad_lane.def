# ------------------------------------------------------------------
# layout_bad_lane.def   Lane layout that misses every layout figure
# ------------------------------------------------------------------

# Three of nine cells are SLVT, two hold buffers hold over 8% of the
# cell area, the rows are far from 56% full, and the chain from
# scan_in[1] ends in an inverter instead of scan_out[1].

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 2160 ) ;
ROW ROW_0 asap7sc7p5t 1080 540 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 810 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1350 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) FS ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 5400 540 ) FS ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 1080 810 ) N ;
    - i0 INVx1_ASAP7_75t_SL + PLACED ( 5400 810 ) N ;
    - i1 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
    - i2 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - b0 BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) FS ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - hold2 HB4xp67_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 600 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 600 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 900 ) N ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - chain_0_0 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) + USE SIGNAL ;
    - chain_1_0 ( f2 QN ) ( i0 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( b0 Y ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 50 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - tap_west TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) FS ;
    - tap_east TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 216 0 ) FS ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 432 0 ) FS ;
    - nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 648 0 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 216 270 ) N ;
    - nor_0 NOR2xp33_ASAP7_75t_R + PLACED ( 648 270 ) N ;
    - nor_1 NOR2xp33_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 1512 270 ) N ;
END COMPONENTS
END DESIGN

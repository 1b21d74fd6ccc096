VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 4 ;
- fast0 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- fast1 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- fast2 BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- slow0 INVx1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
END COMPONENTS
END DESIGN

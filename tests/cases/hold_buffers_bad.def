VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 4 ;
- logic0 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- logic1 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- hold2 BUFx2_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN late_macro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 25000 ) N ;
END PINS
COMPONENTS 5 ;
- delay0 BUFx12_ASAP7_75t_L + PLACED ( 2160 24840 ) N ;
- delay1 BUFx12_ASAP7_75t_L + PLACED ( 4320 24840 ) N ;
- delay2 BUFx12_ASAP7_75t_L + PLACED ( 6480 24840 ) N ;
- launch SDFHx1_ASAP7_75t_L + PLACED ( 10800 24840 ) N ;
- memory fakeram7_256x32 + FIXED ( 20000 4000 ) N ;
END COMPONENTS
NETS 5 ;
- clk ( PIN clk ) ( delay0 A ) ( launch CLK ) + USE CLOCK ;
- late0 ( delay0 Y ) ( delay1 A ) + USE CLOCK ;
- late1 ( delay1 Y ) ( delay2 A ) + USE CLOCK ;
- late2 ( delay2 Y ) ( memory clk ) + USE CLOCK ;
- address ( launch QN ) ( memory addr_in[0] ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - root BUFx12_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - leaf BUFx4_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - flop SDFHx1_ASAP7_75t_L + PLACED ( 32000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( root A ) + USE CLOCK ;
    - trunk ( root Y ) ( leaf A ) + USE CLOCK
      + ROUTED M3 ( 1200 1200 ) ( 1200 21200 ) VIA34_1cut
      NEW M5 ( 1200 21200 ) ( 3200 * )
      NEW M3 ( 3200 21200 ) ( * 1200 ) ;
    - leaf_net ( leaf Y ) ( flop CLK ) + USE CLOCK
      + ROUTED M2 ( 30200 1200 ) ( 32200 * ) ;
END NETS
END DESIGN

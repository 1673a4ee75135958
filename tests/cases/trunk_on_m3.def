# Clock trunk routed on M3, so that the trunk-layer check fails on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_on_m3 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 7 ;
    - clock_root BUFx12f_ASAP7_75t_R + PLACED ( 50000 40000 ) N ;
    - clock_west BUFx12f_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - clock_east BUFx12f_ASAP7_75t_R + PLACED ( 80000 20000 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 18000 10000 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 10000 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 78000 10000 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 82000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -32 0 ) ( 32 64 )
      + PLACED ( 50000 50000 ) S ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M7 ( 50000 50000 ) ( * 40100 )
      NEW M6 ( 50000 40100 ) ( 50100 * ) ;
    - clock_trunk ( clock_root Y ) ( clock_west A ) ( clock_east A ) + USE CLOCK
      + ROUTED M3 ( 20000 40000 ) ( 80000 * )
      NEW M3 ( 20000 40000 ) ( * 20000 )
      NEW M3 ( 80000 40000 ) ( * 20000 ) ;
    - clock_leaf_west ( clock_west Y ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 18000 10000 ) ( 22000 * )
      NEW M3 ( 20000 10000 ) ( * 20000 ) ;
    - clock_leaf_east ( clock_east Y ) ( flop_2 CLK ) ( flop_3 CLK ) + USE CLOCK
      + ROUTED M2 ( 78000 10000 ) ( 82000 * )
      NEW M3 ( 80000 10000 ) ( * 20000 ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ungated_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - u_gate ICGx1_ASAP7_75t_R ;
    - u_held DFFHQNx1_ASAP7_75t_L ;
    - u_free_0 DFFHQNx1_ASAP7_75t_L ;
    - u_free_1 DFFHQNx1_ASAP7_75t_SL ;
    - u_free_2 DFFHQNx1_ASAP7_75t_SL ;
    - u_clock_buffer BUFx2_ASAP7_75t_SL ;
    - u_tie TIELOx1_ASAP7_75t_L ;
    - u_tap TAPCELL_ASAP7_75t_L ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( u_clock_buffer A ) ;
    - clk_buffered ( u_clock_buffer Y ) ( u_free_0 CLK ) ( u_free_1 CLK ) ( u_free_2 CLK ) ;
    - gated_clk ( u_gate GCLK ) ( u_held CLK ) ;
    - enable ( PIN enable ) ( u_gate ENA ) ;
    - test_enable ( u_tie L ) ( u_gate SE ) ;
    - data ( PIN data ) ( u_held D ) ( u_free_0 D ) ( u_free_1 D ) ( u_free_2 D ) ;
END NETS
END DESIGN

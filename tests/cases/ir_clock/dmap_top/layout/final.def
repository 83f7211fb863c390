VERSION 5.8 ;
DESIGN dmap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 140000 ) ;
COMPONENTS 4 ;
    - u_chan0 dmap_chan + FIXED ( 10000 5000 ) N ;
    - u_chan1 dmap_chan + FIXED ( 205000 5000 ) FN ;
    - clkbuf_top BUFx4_ASAP7_75t_R + PLACED ( 200000 137000 ) N ;
    - clkbuf_south BUFx4_ASAP7_75t_R + PLACED ( 120000 2000 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_top A ) + USE CLOCK ;
    - clk_chan ( clkbuf_top Y ) ( u_chan0 clk ) ( u_chan1 clk ) ( clkbuf_south A ) + USE CLOCK ;
    - clk_south ( clkbuf_south Y ) + USE CLOCK ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 221184 138240 ) ;
COMPONENTS 9 ;
    - u_realign.g_group\[0\].g_bank\[0\].u_bank.u_macro fakeram7_128x64 + FIXED ( 113076 112320 ) FN + HALO 1000 1000 1000 1000 ;
    - u_tx_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 110700 31050 ) N ;
    - clkbuf_0__08380_ BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 111186 31320 ) FS ;
    - g_lane\[7\].u_lane.tx_symbol\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 52326 47790 ) FS ;
    - g_lane\[7\].u_lane.tx_symbol\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 53892 47790 ) FS ;
    - _75811_ BUFx2_ASAP7_75t_R + PLACED ( 127386 2970 ) FS ;
    - _75900_ AO32x1_ASAP7_75t_R + PLACED ( 54108 47790 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - FILLER_0_1014 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 56916 2160 ) N ;
END COMPONENTS
NETS 4 ;
    - _08380_ ( u_tx_gate.u_cell GCLK ) ( clkbuf_0__08380_ A ) + USE CLOCK ;
    - clknet_0__08380_ ( clkbuf_0__08380_ Y ) ( g_lane\[7\].u_lane.tx_symbol\[0\]$_DFF_P_ CLK )
      ( g_lane\[7\].u_lane.tx_symbol\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - _23001_ ( g_lane\[7\].u_lane.tx_symbol\[0\]$_DFF_P_ QN ) ( _75900_ A1 ) + USE SIGNAL ;

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN okavango_mb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216864 144720 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3936 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 142290 FS DO 3936 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_port_fifo\[0\].u_ram_low.u_ram fakeregfile_128x64 + FIXED ( 18684 108960 ) FN + HALO 1000 1000 1000 1000 ;
    - u_port_fifo\[0\].u_ram_high.u_ram fakeregfile_128x64 + FIXED ( 43568 108960 ) N + HALO 1000 1000 1000 1000 ;
    - u_port_fifo\[2\].u_ram_low.u_ram fakeregfile_128x64 + FIXED ( 18684 2160 ) FN + HALO 1000 1000 1000 1000 ;
    - u_port_fifo\[2\].u_ram_high.u_ram fakeregfile_128x64 + FIXED ( 43568 2160 ) N + HALO 1000 1000 1000 1000 ;
    - u_port_fifo\[1\].u_ram_low.u_ram fakeregfile_128x64 + FIXED ( 51928 108960 ) FN + HALO 1000 1000 1000 1000 ;
    - u_port_fifo\[1\].u_ram_high.u_ram fakeregfile_128x64 + FIXED ( 76812 108960 ) N + HALO 1000 1000 1000 1000 ;
    - u_port_fifo\[3\].u_ram_low.u_ram fakeregfile_128x64 + FIXED ( 51928 2160 ) FN + HALO 1000 1000 1000 1000 ;
    - u_port_fifo\[3\].u_ram_high.u_ram fakeregfile_128x64 + FIXED ( 76812 2160 ) N + HALO 1000 1000 1000 1000 ;
    - u_spill.u_bank\[0\].u_ram fakeram_256x128 + FIXED ( 114750 2160 ) FN + HALO 1000 1000 1000 1000 ;
    - u_spill.u_bank\[1\].u_ram fakeram_256x128 + FIXED ( 147994 2160 ) N + HALO 1000 1000 1000 1000 ;
    - u_spill.u_bank\[2\].u_ram fakeram_256x128 + FIXED ( 164714 2160 ) S + HALO 1000 1000 1000 1000 ;
    - u_spill.u_bank\[3\].u_ram fakeram_256x128 + FIXED ( 197958 2160 ) N + HALO 1000 1000 1000 1000 ;
    - PHY_EDGE_ROW_0_Left TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - PHY_EDGE_ROW_1_Left TAPCELL_ASAP7_75t_R + FIXED ( 2160 142290 ) FS ;
END COMPONENTS
PINS 2 ;
    - rx0_tvalid + NET rx0_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 36 142476 ) N ;
    - tx_tvalid + NET tx_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 216828 140000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN

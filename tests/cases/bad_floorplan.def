VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arbroath_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2396600 1719040 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5166 BY 1 STEP 460 0 ;
ROW ROW_623 unithd 10120 1705440 FS DO 5166 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - u_bank_a0b0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 85560 363960 ) N ;
    - u_bank_a0b1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 808920 363960 ) N ;
    - u_bank_a1b0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 85560 936660 ) FS ;
    - u_bank_a1b1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 808920 936660 ) N ;
    - u_dec0.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1870820 334040 ) N ;
    - u_dec1.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1870820 941240 ) FS ;
    - u_monitor_stub sky130_fd_sc_hd__inv_2 + PLACED ( 2300000 1600000 ) N ;
    - u_capture sky130_fd_sc_hd__dfxtp_2 + PLACED ( 1000000 850000 ) N ;
END COMPONENTS
PINS 3 ;
    - ant_valid + NET ant_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -140 ) ( 140 140 ) + PLACED ( 2396460 800000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 1100000 140 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 1110000 140 ) N ;
END PINS
NETS 3 ;
    - ant_valid ( PIN ant_valid ) ( u_capture D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] )
      + ROUTED met5 ( 1110000 140 ) ( 1110000 20000 ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2479620 1771680 ) ;
ROW ROW_0 unithd 20240 21760 FS DO 5303 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 1748960 N DO 5303 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_window.u_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20240 1329960 ) N ;
    - u_window.u_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 763340 1329960 ) N ;
    - u_window.u_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20240 25860 ) S ;
    - u_window.u_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 763340 25860 ) FS ;
    - u_kalman.u_factor_a.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1979840 1349000 ) N ;
    - u_kalman.u_factor_b.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1979840 24200 ) FS ;
    - monitor_intruder sky130_fd_sc_hd__inv_1 + PLACED ( 991760 973760 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1600000 21760 ) FS ;
    - spare_0_0 sky130_fd_sc_hd__nor4_1 + PLACED ( 1601380 21760 ) FS ;
    - spare_0_1 sky130_fd_sc_hd__inv_1 + PLACED ( 1603680 21760 ) FS ;
END COMPONENTS
PINS 2 ;
    - tx_valid + NET tx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met4 ( -150 0 ) ( 150 1000 )
        + PLACED ( 1200000 1771680 ) S ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 0 ) ( 140 1000 )
        + PLACED ( 1600000 0 ) N ;
END PINS
NETS 4 ;
    - tx_valid ( PIN tx_valid ) + USE SIGNAL ;
    - rx_valid ( PIN rx_valid ) + USE SIGNAL
      + ROUTED met2 ( 1000000 920000 ) ( 1000000 1020000 ) ;
    - spare_0_low ( spare_0_tie LO ) ( spare_0_1 A ) + USE SIGNAL ;
    - spare_0_1_Y_landing ( spare_0_1 Y ) + USE SIGNAL
      + ROUTED li1 ( 1604565 22505 ) L1M1_PR
      NEW met1 ( 1604565 22505 ) RECT ( -145 -145 145 145 ) ;
END NETS
END DESIGN

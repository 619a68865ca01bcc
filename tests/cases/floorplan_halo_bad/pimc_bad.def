VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2479620 1771680 ) ;
ROW ROW_0 unithd 20240 21760 FS DO 5303 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 20240 1748960 N DO 5303 BY 1 STEP 460 0 ;
PINS 2 ;
    - tx_valid + NET tx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 0 150 )
        + PLACED ( 0 974000 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 0 ) ( 140 1000 )
        + PLACED ( 1600000 0 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER met1 RECT ( 916848 899424 ) ( 1066848 1049424 ) ;
    - LAYER met2 RECT ( 916848 899424 ) ( 1066848 1049424 ) ;
    - LAYER met3 RECT ( 916848 899424 ) ( 1066848 1049424 ) ;
    - PLACEMENT RECT ( 906848 889424 ) ( 1076848 1059424 ) ;
END BLOCKAGES
NETS 2 ;
    - tx_valid ( PIN tx_valid ) + USE SIGNAL
      + ROUTED met3 ( 908000 974000 ) ( 914000 974000 ) ;
    - rx_valid ( PIN rx_valid ) + USE SIGNAL
      + ROUTED met2 ( 991000 1051000 ) ( 991000 1057000 ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sculptor_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 77976 171990 ) ;
ROW ROW_0 asap7sc7p5t 1080 100440 N DO 1404 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_store.g_sram[0].u_sram.u_ram fakeram7_128x64 + FIXED ( 60156 90000 ) S ;
END COMPONENTS
PINS 3 ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 20016 150 ) N ;
    - pr_data[0] + NET pr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -150 ) ( 12 150 ) + PLACED ( 20016 150 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 2016 171840 ) N ;
END PINS
NETS 3 ;
    - in_data[0] ( PIN in_data[0] ) ;
    - pr_data[0] ( PIN pr_data[0] ) ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN

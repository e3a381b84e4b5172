VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2710880 1807250 ) ;
ROW ROW_0 unithd 10120 10880 FS DO 5849 BY 1 STEP 460 0 ;
ROW ROW_655 unithd 10120 1792480 N DO 5849 BY 1 STEP 460 0 ;
COMPONENTS 7 ;
    - u_tile0_slot0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 1337800 ) N ;
    - u_tile1_slot0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 753480 1337800 ) N ;
    - u_tile2_slot0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1496840 1337800 ) N ;
    - u_tile0_slot1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 53460 ) FS ;
    - u_tile1_slot1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 753480 53460 ) N ;
    - u_tile2_slot1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1496840 53460 ) FS ;
    - u_halo_model.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 753480 570960 ) N ;
END COMPONENTS
PINS 3 ;
    - pk_valid + NET pk_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -300 -150 ) ( 300 150 ) + PLACED ( 2710580 900000 ) N ;
    - pc_ready + NET pc_ready + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -300 -150 ) ( 300 150 ) + PLACED ( 300 900000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 2500000 500 ) N ;
END PINS
NETS 3 ;
    - pk_valid ( PIN pk_valid ) + USE SIGNAL ;
    - pc_ready ( PIN pc_ready ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN

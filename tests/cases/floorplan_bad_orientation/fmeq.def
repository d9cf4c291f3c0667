VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fmeq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1320000 1020000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 2826 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 510080 N DO 2826 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 1008160 N DO 2826 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_equalizer.g_lane\[0\].u_lane.u_history.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 50600 573380 ) FS ;
    - u_equalizer.g_lane\[1\].u_lane.u_history.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 50600 50880 ) FS ;
    - u_dsp_clock.u_mux.u_cell sky130_fd_sc_hd__mux2_4 + PLACED ( 650000 980000 ) N ;
    - u_equalizer.state\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 600000 510080 ) N ;
    - u_equalizer.state\[1\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 620000 510080 ) N ;
    - u_equalizer.state\[2\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 640000 510080 ) N ;
    - u_equalizer.state\[3\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 660000 510080 ) N ;
    - scan_out_gate\[0\] sky130_fd_sc_hd__and2_1 + PLACED ( 600000 10880 ) N ;
    - scan_out_gate\[1\] sky130_fd_sc_hd__and2_1 + PLACED ( 620000 10880 ) N ;
END COMPONENTS
PINS 12 ;
    - bb_valid + NET bb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 510000 ) E ;
    - mpx_valid + NET mpx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1320000 800000 ) W ;
    - aud_valid + NET aud_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 1320000 200000 ) W ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 660000 1020000 ) S ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 300000 1020000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 500000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 520000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 600000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 540000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 620000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( 0 -1600 ) ( 1300000 1600 )
        + FIXED ( 10120 300000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( 0 -1600 ) ( 1300000 1600 )
        + FIXED ( 10120 700000 ) N ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) + ROUTED met5 3200 + SHAPE STRIPE ( 10120 300000 ) ( 1310120 300000 ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VPWR ) + ROUTED met5 3200 + SHAPE STRIPE ( 10120 700000 ) ( 1310120 700000 ) + USE GROUND ;
END SPECIALNETS
NETS 11 ;
    - clk_dsp ( PIN clk_dsp ) ( u_dsp_clock.u_mux.u_cell A0 ) + USE SIGNAL ;
    - dsp_clock ( u_dsp_clock.u_mux.u_cell X ) ( u_equalizer.state\[0\] CLK ) ( u_equalizer.state\[1\] CLK ) ( u_equalizer.state\[2\] CLK ) ( u_equalizer.state\[3\] CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_equalizer.state\[0\] SCE ) ( u_equalizer.state\[1\] SCE ) ( u_equalizer.state\[2\] SCE ) ( u_equalizer.state\[3\] SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_equalizer.state\[0\] SCD ) + USE SIGNAL ;
    - chain_0_0 ( u_equalizer.state\[0\] Q ) ( u_equalizer.state\[1\] SCD ) + USE SIGNAL ;
    - chain_0_1 ( u_equalizer.state\[1\] Q ) ( scan_out_gate\[0\] B ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_gate\[0\] X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_equalizer.state\[2\] SCD ) + USE SIGNAL ;
    - chain_1_0 ( u_equalizer.state\[2\] Q ) ( u_equalizer.state\[3\] SCD ) + USE SIGNAL ;
    - chain_1_1 ( u_equalizer.state\[3\] Q ) ( scan_out_gate\[1\] B ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_gate\[1\] X ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN

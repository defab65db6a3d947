# faults: utilization far below target, u_bank1 mirrored and without halo, no blockage over the pin channels,
# pipe0_vld on the south edge, rst_n on M7, chains 1 to 3 missing and chain 0 ending on a synchronizer stage
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fp_policer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 137268 102600 ) ;
ROW ROW_0 asap7sc7p5t 1080 99630 N DO 2502 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_bank0.u_mem fakeregfile_128x64 + FIXED ( 8208 2160 ) FN + HALO 1080 1080 1080 1080 ;
    - u_bank1.u_mem fakeregfile_128x64 + FIXED ( 25056 2160 ) FN ;
    - u_bank2.u_mem fakeregfile_128x64 + FIXED ( 40176 2160 ) FN + HALO 1080 1080 1080 1080 ;
    - u_bank3.u_mem fakeregfile_128x64 + FIXED ( 57024 2160 ) N + HALO 1080 1080 1080 1080 ;
    - u_bank4.u_mem fakeregfile_128x64 + FIXED ( 71712 2160 ) FN + HALO 1080 1080 1080 1080 ;
    - u_bank5.u_mem fakeregfile_128x64 + FIXED ( 88560 2160 ) N + HALO 1080 1080 1080 1080 ;
    - u_bank6.u_mem fakeregfile_128x64 + FIXED ( 103680 2160 ) FN + HALO 1080 1080 1080 1080 ;
    - u_bank7.u_mem fakeregfile_128x64 + FIXED ( 120528 2160 ) N + HALO 1080 1080 1080 1080 ;
    - u_sync.stage1_reg SDFHx1_ASAP7_75t_R + PLACED ( 60000 99630 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 62000 99630 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 99630 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -108 ) ( 12 108 )
        + FIXED ( 68316 102492 ) N ;
    - pipe0_vld + NET pipe0_vld + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -108 ) ( 12 108 )
        + FIXED ( 30012 108 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -108 ) ( 16 108 )
        + FIXED ( 68412 102492 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -108 ) ( 12 108 )
        + FIXED ( 66060 108 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -108 ) ( 12 108 )
        + FIXED ( 98220 108 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -108 ) ( 12 108 )
        + FIXED ( 98412 108 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_sync.stage1_reg CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_sync.stage1_reg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sync.stage1_reg SI ) + USE SIGNAL ;
    - stage1 ( u_sync.stage1_reg QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN

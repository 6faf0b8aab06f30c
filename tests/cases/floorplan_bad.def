VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dhe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 298080 151200 ) ;
ROW ROW_0 asap7sc7p5t 2160 75600 N DO 5440 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_token_ram0.u_macro fakeram7_256x256 + FIXED ( 2160 2160 ) W ;
    - u_code_ram0.u_macro fakeregfile_128x64 + FIXED ( 250000 60000 ) N ;
    - u_ingest.token_q DFFHQNx1_ASAP7_75t_R + PLACED ( 95000 70000 ) N ;
    - u_ingest.count_q SDFHx1_ASAP7_75t_SL + PLACED ( 40000 100000 ) N ;
END COMPONENTS
PINS 2 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 298038 75000 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER M1 RECT ( 87588 63180 ) ( 112588 88180 ) ;
    - LAYER M2 RECT ( 87588 63180 ) ( 112588 88180 ) ;
    - LAYER M3 RECT ( 87588 63180 ) ( 112588 88180 ) ;
    - LAYER M4 RECT ( 87588 63180 ) ( 112588 88180 ) ;
    - LAYER M5 RECT ( 87588 63180 ) ( 112588 88180 ) ;
    - LAYER M6 RECT ( 87588 63180 ) ( 112588 88180 ) ;
    - PLACEMENT RECT ( 87588 63180 ) ( 112588 88180 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 2160 75600 ) ( 295920 75600 ) ;
END SPECIALNETS
NETS 1 ;
    - scan_en ( PIN scan_en ) ( u_ingest.count_q SE ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dhe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 298080 151200 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5440 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_ingest.count_q SDFHx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
    - u_tap.data_shift[0] SDFHx1_ASAP7_75t_R + PLACED ( 41000 2160 ) N ;
    - u_regs.control_q SDFHx1_ASAP7_75t_R + PLACED ( 42000 2160 ) N ;
    - u_bist.u_request_sync.sync_stage1 SDFHx1_ASAP7_75t_R + PLACED ( 43000 2160 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 44000 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET chain0_end + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET chain1_end + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_ingest.count_q CLK ) ( u_regs.control_q CLK ) ( u_bist.u_request_sync.sync_stage1 CLK ) ( scan_lockup_0 CLK ) + USE SIGNAL ;
    - tck ( PIN tck ) ( u_tap.data_shift[0] CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingest.count_q SI ) + USE SIGNAL ;
    - chain0_link ( u_ingest.count_q QN ) ( u_tap.data_shift[0] SI ) + USE SIGNAL ;
    - chain0_end ( u_tap.data_shift[0] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_regs.control_q SI ) + USE SIGNAL ;
    - chain1_link ( u_regs.control_q QN ) ( scan_lockup_0 D ) + USE SIGNAL ;
    - chain1_latched ( scan_lockup_0 Q ) ( u_bist.u_request_sync.sync_stage1 SI ) + USE SIGNAL ;
    - chain1_end ( u_bist.u_request_sync.sync_stage1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN

# ============================================================================
# floorplan_bad.def : placement that the floorplan check must refuse
# ============================================================================
# Its macro is rotated, its data pin sits on M4 on the north edge and one
# net is routed on M8.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sctp_demux ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_assoc_lookup.u_keys.u_macro fakeram_256x64 + FIXED ( 10000 20000 ) W ;
    - u_ingress_slice.data_q_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2160 ) FS ;
    - u_ingress_slice.data_q_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 2430 ) N ;
END COMPONENTS
PINS 4 ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 200 )
        + PLACED ( 30000 39800 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 10000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 200 )
        + PLACED ( 50000 39800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 200 )
        + PLACED ( 52000 39800 ) N ;
END PINS
NETS 4 ;
    - s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ( u_ingress_slice.data_q_reg_0 D ) + USE SIGNAL ;
    - m_axis_tdata[0] ( PIN m_axis_tdata[0] ) ( u_ingress_slice.data_q_reg_1 QN ) + USE SIGNAL
      + ROUTED M8 ( 10000 100 ) ( 10000 3000 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress_slice.data_q_reg_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ingress_slice.data_q_reg_0 QN ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_broken ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 21600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 19170 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_steering.g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) S ;
    - u_ring_node.u_core_sync.r\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19500 2160 ) N ;
    - u_ring_node.u_core_sync.r\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40000 2430 ) FS ;
    - u_ring_node.u_core_sync.r\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 42000 2430 ) FS ;
    - u_ring_node.u_core_sync.r\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 44000 2430 ) FS ;
    - u_ingress.r\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 46000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 64278 10800 ) N ;
    - gnt0_valid + NET gnt0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 64278 12000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 21558 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( u_steering.g_macro\[0\].u_sram.u_macro VDD ) + USE POWER ;
    - VSS ( u_steering.g_macro\[0\].u_sram.u_macro VSS ) + USE GROUND ;
END SPECIALNETS
NETS 1 ;
    - scan_en ( PIN scan_en ) ( u_ring_node.u_core_sync.r\[0\]$_DFF_P_ SE )
      + ROUTED M9 ( 30000 21558 ) ( 30000 2160 ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DESIGN line_store ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 1 ;
    - u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 20000 20000 ) N ;
END COMPONENTS
END DESIGN

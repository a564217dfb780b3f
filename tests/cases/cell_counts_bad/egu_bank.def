# Bank DEF with a cell of an unknown master among eight components
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN egu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 97200 97200 ) ;
COMPONENTS 8 ;
    - u_lookup.u_table.u_macro fakeram7_256x34 + FIXED ( 85968 2160 ) N ;
    - in_valid_q$_SDFF_PPN_ SDFHx1_ASAP7_75t_R + PLACED ( 60048 80190 ) N ;
    - _4876_ INVx2_ASAP7_75t_R + PLACED ( 62100 80190 ) N ;
    - input12 BUFx2_ASAP7_75t_R + PLACED ( 64152 80190 ) N ;
    - hold300 BUFx2_ASAP7_75t_R + PLACED ( 66204 80190 ) N ;
    - u_sums.spare_adder ADDER8_SPARE + PLACED ( 68256 80190 ) N ;
    - TAP_TAPCELL_ROW_0_12 TAPCELL_ASAP7_75t_R + PLACED ( 12528 2160 ) N ;
    - FILLER_0_13 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 12690 2160 ) N ;
END COMPONENTS
END DESIGN

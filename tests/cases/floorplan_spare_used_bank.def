VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 118152 97320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2168 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 11880 FS DO 2168 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 22680 N DO 2168 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 33480 FS DO 2168 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 44280 N DO 2168 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 55080 FS DO 2168 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 65880 N DO 2168 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 76680 FS DO 2168 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - u_data.g_memory[0].u_data.u_ram fakeram_256x128 + PLACED ( 1080 6480 ) FN ;
    - u_data.g_memory[1].u_data.u_ram fakeram_256x128 + PLACED ( 26838 6480 ) N ;
    - u_data.g_memory[2].u_data.u_ram fakeram_256x128 + PLACED ( 43578 6480 ) N ;
    - u_data.g_memory[3].u_data.u_ram fakeram_256x128 + PLACED ( 69336 6480 ) N ;
    - u_tag.g_way[0].u_tag.u_ram fakeram_32x46 + PLACED ( 105030 43200 ) N ;
    - u_tag.g_way[1].u_tag.u_ram fakeram_32x46 + PLACED ( 105030 54540 ) N ;
    - u_tag.g_way[2].u_tag.u_ram fakeram_32x46 + PLACED ( 105030 65880 ) N ;
    - u_tag.g_way[3].u_tag.u_ram fakeram_32x46 + PLACED ( 105030 77220 ) N ;
    - u_lookup.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 90000 30240 ) N ;
    - u_lookup.set_q SDFHx1_ASAP7_75t_R + PLACED ( 90000 30510 ) FS ;
    - u_lookup.tag_q DFFHQNx1_ASAP7_75t_R + PLACED ( 91080 30240 ) N ;
    - u_retire.head_q SDFHx1_ASAP7_75t_R + PLACED ( 104000 45000 ) N ;
    - spare_c000_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - spare_c000_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 21350 1080 ) N ;
    - spare_c000_nand2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 21674 1080 ) N ;
    - spare_c000_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 21998 1080 ) N ;
    - spare_c000_invx1_1 INVx1_ASAP7_75t_R + PLACED ( 22160 1080 ) N ;
    - spare_c000_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 22322 1080 ) N ;
    - spare_c001_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 44280 ) N ;
    - spare_c001_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 61350 44280 ) N ;
    - spare_c001_nand2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 61674 44280 ) N ;
    - spare_c001_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 61998 44280 ) N ;
    - spare_c001_invx1_1 INVx1_ASAP7_75t_R + PLACED ( 62160 44280 ) N ;
    - spare_c001_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 62322 44280 ) N ;
END COMPONENTS
PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -120 ) ( 12 120 )
        + PLACED ( 118152 60012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -120 ) ( 12 120 )
        + PLACED ( 118152 60204 ) N ;
    - lk_valid + NET lk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -120 ) ( 12 120 )
        + PLACED ( 0 50012 ) N ;
    - ret_valid + NET ret_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 118152 40012 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -12 -120 ) ( 12 120 )
        + PLACED ( 59076 48000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -12 -120 ) ( 12 120 )
        + PLACED ( 59076 50000 ) N ;
END PINS
NETS 10 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lookup.valid_q SI ) + USE SIGNAL ;
    - valid_n ( u_lookup.valid_q QN ) ( u_lookup.set_q SI ) + USE SIGNAL ;
    - set_n ( u_lookup.set_q QN ) ( u_retire.head_q SI ) + USE SIGNAL ;
    - head_n ( u_retire.head_q QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - lk_valid ( PIN lk_valid ) ( u_lookup.valid_q D ) ( spare_c001_nand2x1_0 A ) ( spare_c001_nand2x1_0 B ) + USE SIGNAL ;
    - head_next ( spare_c001_nand2x1_0 Y ) ( u_retire.head_q D ) + USE SIGNAL ;
    - spare_state ( spare_c000_sdfhx1_0 QN ) ( u_lookup.tag_q D ) + USE SIGNAL ;
    - spare_c000_open ( spare_c000_invx1_0 Y ) + USE SIGNAL
      + ROUTED M2 ( 22040 1215 ) ( 22400 * ) ;
    - spare_c000_tie_0 ( spare_c000_tielo_0 L ) ( spare_c000_nand2x1_0 A ) ( spare_c000_nand2x1_0 B )
      ( spare_c000_invx1_0 A ) ( spare_c000_invx1_1 A ) + USE SIGNAL ;
    - spare_c001_tie_0 ( spare_c001_tielo_0 L ) ( spare_c001_nand2x1_1 A ) ( spare_c001_nand2x1_1 B )
      ( spare_c001_invx1_0 A ) ( spare_c001_invx1_1 A ) + USE SIGNAL
      + ROUTED M2 ( 61700 44415 ) ( 62360 * ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN naartjie_tl1 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 2 ;
    - via7_8_544_2000_3_3_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 9  + ROWCOL 3 3  ;
    - via8_9_1700_2000_2_9_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 68 32 20  + ROWCOL 2 9  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 14000 8000 ) ( 14000 12000 )
      NEW M8 2000 + SHAPE STRIPE ( 8000 10000 ) ( 16000 10000 )
      NEW M9 1700 + SHAPE STRIPE ( 10000 8000 ) ( 10000 12000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 10000 ) via8_9_1700_2000_2_9_114_114 ;
END SPECIALNETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lahr_orb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- slow_0 INVx2_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- slow_1 NAND2x1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
- fast_0 INVx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) FS ;
- fast_1 NAND2x1_ASAP7_75t_SL + PLACED ( 4320 1080 ) FS ;
END COMPONENTS
END DESIGN

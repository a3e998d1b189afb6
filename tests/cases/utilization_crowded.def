VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN venc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48800 57800 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 FS DO 60 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 17560 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10000 21340 FS DO 60 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10000 25120 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10000 28900 FS DO 60 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10000 32680 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10000 36460 FS DO 60 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10000 40240 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10000 44020 FS DO 60 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 10000 13780 ) FS ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 10000 17560 ) N ;
    - flop_3 sg13g2_sdfrbpq_1 + PLACED ( 10000 21340 ) FS ;
    - flop_4 sg13g2_sdfrbpq_1 + PLACED ( 10000 25120 ) N ;
    - flop_5 sg13g2_sdfrbpq_1 + PLACED ( 10000 28900 ) FS ;
    - flop_6 sg13g2_sdfrbpq_1 + PLACED ( 10000 32680 ) N ;
    - flop_7 sg13g2_sdfrbpq_1 + PLACED ( 10000 36460 ) FS ;
    - flop_8 sg13g2_sdfrbpq_1 + PLACED ( 10000 40240 ) N ;
    - flop_9 sg13g2_sdfrbpq_1 + PLACED ( 10000 44020 ) FS ;
    - flop_10 sg13g2_sdfrbpq_1 + PLACED ( 26800 10000 ) N ;
    - flop_11 sg13g2_sdfrbpq_1 + PLACED ( 26800 13780 ) FS ;
    - flop_12 sg13g2_sdfrbpq_1 + PLACED ( 26800 17560 ) N ;
    - flop_13 sg13g2_sdfrbpq_1 + PLACED ( 26800 21340 ) FS ;
    - flop_14 sg13g2_sdfrbpq_1 + PLACED ( 26800 25120 ) N ;
    - flop_15 sg13g2_sdfrbpq_1 + PLACED ( 26800 28900 ) FS ;
END COMPONENTS
END DESIGN

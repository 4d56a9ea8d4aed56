VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
BLOCKAGES 3 ;
    - LAYER M1 RECT ( 80000 0 ) ( 100000 20000 ) ;
    - LAYER M2 RECT ( 80000 0 ) ( 100000 20000 ) ;
    - PLACEMENT RECT ( 80000 0 ) ( 100000 20000 ) ;
END BLOCKAGES
END DESIGN

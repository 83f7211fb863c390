VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tip_places ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 2000 ) ;
SPECIALNETS 1 ;
- VSS ( * VSS )
  + ROUTED M4 24 + SHAPE STRIPE ( 1000 270 ) ( 1100 270 )
  + USE GROUND ;
END SPECIALNETS
NETS 5 ;
- tip_short
  + ROUTED M4 ( 500 336 ) ( 973 336 ) ;
- tip_far
  + ROUTED M4 ( 1152 336 ) ( 1600 336 ) ;
- tip_clear
  + ROUTED M4 ( 500 204 ) ( 1600 204 ) ;
- end_left
  + ROUTED M4 ( 2500 624 ) ( 2988 624 ) ;
- end_right
  + ROUTED M4 ( 3030 624 ) ( 3500 624 ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 12000 + SHAPE STRIPE ( 0 20000 ) ( 250000 20000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 12000 + SHAPE STRIPE ( 0 35000 ) ( 250000 35000 )
  NEW TopMetal2 12000 + SHAPE STRIPE ( 0 80000 ) ( 250000 80000 ) ;
END SPECIALNETS
END DESIGN

VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 22000 1000 ) ( 22000 99000 )
    NEW M9 1600 + SHAPE STRIPE ( 72000 1000 ) ( 72000 99000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 48000 1000 ) ( 48000 99000 ) ;
END SPECIALNETS
END DESIGN

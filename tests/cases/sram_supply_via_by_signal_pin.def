VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_supply_via_by_signal_pin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 45000 ) ;
COMPONENTS 1 ;
    - u_ram fakeram_256x64 + FIXED ( 0 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VSS ( u_ram VSS ) + USE GROUND
      + ROUTED M4 0 + SHAPE STRIPE ( 8000 48 ) VIA45
      NEW M4 0 + SHAPE STRIPE ( 90 48 ) VIA45 ;
END SPECIALNETS
END DESIGN

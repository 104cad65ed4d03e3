VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nsu ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 0 2000 ) ( 10000 2000 ) ;
END SPECIALNETS
NETS 2 ;
- clean_net ( u_a A ) ( u_b Y ) + USE SIGNAL
  + ROUTED M2 ( 100 200 ) ( 900 * ) VIA23_1_3_36_36
  NEW M3 ( 900 200 ) ( * 1200 ) ;
- high_net ( u_c A ) ( u_d Y ) + USE SIGNAL
  + ROUTED M7 ( 100 2000 ) ( 900 * ) VIA78_1_1_58_58
  NEW M8 ( 900 2000 ) ( * 5000 ) ;
END NETS
END DESIGN

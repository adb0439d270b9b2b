# ------------------------------------------------------------------------------
# floorplan_port_buffer.def
# Port buffer far from its pin, for the floorplan check
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 202176 125280 ) ;

COMPONENTS 1 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 61020 54000 ) N ;
END COMPONENTS

PINS 1 ;
    - fab_rx_valid + NET fab_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 120 54684 ) N ;
END PINS

NETS 1 ;
    - fab_rx_valid ( PIN fab_rx_valid ) ( input1 A ) + USE SIGNAL ;
END NETS

END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_module ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 79488 159840 ) ;
COMPONENTS 5 ;
    - u_rx_ram0.u_ram fakeram_256x64 + FIXED ( 61668 38880 ) N ;
    - u_rx_ram1.u_ram fakeram_256x64 + FIXED ( 61668 81120 ) N ;
    - u_tx_ram0.u_ram fakeram_256x64 + FIXED ( 1080 38880 ) FN ;
    - u_tx_ram1.u_ram fakeram_256x64 + FIXED ( 1080 83280 ) FN ;
    - _15814_ INVx1_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
END COMPONENTS
END DESIGN

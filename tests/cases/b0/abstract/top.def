# A top with one instance of blk and three M6 wires over it: near_net
# 32 nm above the new wide obstruction, old_net 32 nm above the narrow
# wire that the database already holds, far_net well clear of both.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - u_blk blk + FIXED ( 2000 2000 ) N ;
END COMPONENTS
NETS 3 ;
    - near_net + ROUTED M6 ( 2500 7848 ) ( 6000 7848 ) ;
    - old_net + ROUTED M6 ( 2500 3080 ) ( 4500 3080 ) ;
    - far_net + ROUTED M6 ( 2500 8200 ) ( 6000 8200 ) ;
END NETS
END DESIGN

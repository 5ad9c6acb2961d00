# bad case of scripts/hold_cells.py: three hold buffers between two flops,
# 27 % of the cell area; the check must fail on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_cells_over_share ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - launch DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - capture DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 4320 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 4536 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( launch CLK ) ( capture CLK ) + USE CLOCK ;
    - q ( launch QN ) ( hold1 A ) + USE SIGNAL ;
    - n1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - n2 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - d ( hold3 Y ) ( capture D ) + USE SIGNAL ;
END NETS
END DESIGN

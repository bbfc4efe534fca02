# Deliberately wrong: three of ten counted cells are SLVT (30%). The tap and
# the filler are not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
- inverter_0 INVx1_ASAP7_75t_SL ;
- inverter_1 INVx1_ASAP7_75t_SL ;
- nand_0 NAND2xp5_ASAP7_75t_SL ;
- inverter_2 INVx1_ASAP7_75t_R ;
- inverter_3 INVx1_ASAP7_75t_R ;
- nand_1 NAND2xp5_ASAP7_75t_R ;
- buffer_0 BUFx2_ASAP7_75t_L ;
- buffer_1 BUFx2_ASAP7_75t_L ;
- flop_0 DFFHQNx1_ASAP7_75t_L ;
- tie_0 TIELOx1_ASAP7_75t_L ;
- tap_0 TAPCELL_ASAP7_75t_L ;
- fill_0 FILLER_ASAP7_75t_R ;
END COMPONENTS
END DESIGN

# Deliberately wrong: a clock root drives two flops directly and the SRAM
# through four more buffers, so the SRAM is clocked well after the flops.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_late_sram ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 8 ;
- root BUFx12_ASAP7_75t_L + PLACED ( 10000 10800 ) N ;
- flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 10800 ) N ;
- flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 20000 16200 ) N ;
- delay_0 BUFx2_ASAP7_75t_L + PLACED ( 12000 21600 ) N ;
- delay_1 BUFx2_ASAP7_75t_L + PLACED ( 14000 21600 ) N ;
- delay_2 BUFx2_ASAP7_75t_L + PLACED ( 16000 21600 ) N ;
- delay_3 BUFx2_ASAP7_75t_L + PLACED ( 18000 21600 ) N ;
- sram fakeram_256x64 + PLACED ( 40000 30000 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 10800 ) N ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK ;
- root_out ( root Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( delay_0 A ) + USE CLOCK ;
- delay_0_out ( delay_0 Y ) ( delay_1 A ) + USE CLOCK ;
- delay_1_out ( delay_1 Y ) ( delay_2 A ) + USE CLOCK ;
- delay_2_out ( delay_2 Y ) ( delay_3 A ) + USE CLOCK ;
- delay_3_out ( delay_3 Y ) ( sram clk ) + USE CLOCK ;
END NETS
END DESIGN

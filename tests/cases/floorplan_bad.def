VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1772 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_row_store/gen_bank\[0\].u_sram/u_macro fakeram_256x64 + PLACED ( 10000 2160 ) N ;
- u_row_store/gen_bank\[1\].u_sram/u_macro fakeram_256x64 + PLACED ( 10000 23760 ) N ;
- u_row_store/gen_bank\[2\].u_sram/u_macro fakeram_256x64 + PLACED ( 10000 45360 ) N ;
- u_row_store/gen_bank\[3\].u_sram/u_macro fakeram_256x64 + PLACED ( 10000 66960 ) N ;
- u_row_store/gen_bank\[4\].u_sram/u_macro fakeram_256x64 + PLACED ( 60000 2160 ) N ;
- u_row_store/gen_bank\[5\].u_sram/u_macro fakeram_256x64 + PLACED ( 60000 23760 ) N ;
- u_row_store/gen_bank\[6\].u_sram/u_macro fakeram_256x64 + PLACED ( 60000 45360 ) N ;
- u_row_store/gen_bank\[7\].u_sram/u_macro fakeram_256x64 + PLACED ( 60000 66960 ) N ;
END COMPONENTS
PINS 3 ;
- s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 99904 50016 ) N ;
- m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 50016 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 50016 12 ) N ;
END PINS
NETS 3 ;
- s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ;
- m_axis_tdata[0] ( PIN m_axis_tdata[0] ) ;
- clk ( PIN clk ) + ROUTED M8 ( 50016 1000 ) ( 50016 5000 ) ;
END NETS
END DESIGN

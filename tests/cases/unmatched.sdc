# Deliberately wrong constraints: the input delay names a port that psc lacks.
create_clock -name clk -period 941 [get_ports clk]
set_input_delay -clock clk 100 [get_ports s_axis_tdata_typo]

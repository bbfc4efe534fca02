# Clock for tests/cases/clock_late_sram.def (times in ps)
create_clock -name clk -period 941 [get_ports clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

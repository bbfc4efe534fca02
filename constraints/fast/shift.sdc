# psc scan shift mode of the 1.2 GHz speed grade (times in ps, loads in fF)
#
# The same constraints as constraints/shift.sdc, with the SRAM's setup and hold
# checks derated as in the grade's function mode.

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Shift: scan_en held high, every clock gate open and the SRAMs disabled
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its clock-to-output delay gets 10%
# either way, and its setup and hold checks 10% more. OpenSTA applies the
# early check factor to hold checks, so both factors are 1.10.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every other port is held or idle during shift. A fifth of the period is
# left outside on each of them.
set data_in [get_ports {rst_n scan_in[*] s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set data_out [get_ports {scan_out[*] s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]

# Scan chains and held ports
set_input_delay {*}$outside -max 2000 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 2000 $data_out
set_output_delay {*}$outside -min 0 $data_out

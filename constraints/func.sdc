# psc function mode (times in ps, loads in fF)

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# scan_en is held low in function mode. The flow reads this file with
# PSC_SCAN_FREE set, so that shift paths are timed at this period too and get
# hold repair.
if {![info exists ::env(PSC_SCAN_FREE)]} {
    # Function mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its clock-to-output delay gets 10%
# either way. Its setup and hold checks are not derated and stay at the
# view's 50 ps at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream
set s_axis_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 612 $s_axis_in
set_input_delay {*}$outside -min 0 $s_axis_in
set_output_delay {*}$outside -max 612 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output stream
set m_axis_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 400 $m_axis_out
set_output_delay {*}$outside -min 0 $m_axis_out
set_input_delay {*}$outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Reset
# rst_n is registered at the north edge, so half the period is left outside.
set_input_delay {*}$outside -max 470 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# Shift mode has its own file. Here the scan ports get a budget that keeps the
# scan_en tree and the chain ends short enough for the functional period.
set scan_in_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 282 $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max 282 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

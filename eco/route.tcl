# Filler cells around the ECO's new cells, after its wires are spliced in

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PSC_ECO_DIR)/3_route.odb
read_sdc $::env(PSC_ECO_DIR)/2_repair.sdc
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
check_placement -verbose
if {![design_is_routed]} {
    utl::error ECO 20 "The ECO left unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

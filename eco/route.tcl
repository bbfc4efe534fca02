# Detailed routing of the ECO's new and changed nets, then filler cells

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PSC_ECO_DIR)/2_repair.odb
read_sdc $::env(PSC_ECO_DIR)/2_repair.sdc
set_propagated_clock [all_clocks]

# Nets that kept their wires are taken as routed; the router still reworks
# their neighbourhood where the new wires need room.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
    utl::error ECO 20 "The ECO left unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

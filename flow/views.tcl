# psc hand-off views from the final database

set view_dir $::env(PSC_VIEW_DIR)
set corner $::env(PSC_VIEW_CORNER)

# Libraries of one corner
# With no corner named, the slow one serves for the constraints.
set libraries [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file [concat $::env([dict get $libraries [expr {$corner eq "" ? "SS" : $corner}]]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
read_db $::env(PSC_VIEW_DB)

# Constraints after the tree, in function mode
set ::clock_tree_built 1
unset -nocomplain ::env(PSC_SCAN_FREE)

if {$corner eq ""} {
    read_sdc $::env(PSC_SDC)
    write_sdc -no_timestamp $view_dir/psc.sdc
    write_abstract_lef -bloat_occupied_layers $view_dir/psc.lef
    exit
}

# Timing model
# The constraints are read without their input driving cell, because
# write_timing_model would count it into every arc.
read_spef $view_dir/psc.spef
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(PSC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name psc_$corner $view_dir/psc_$corner.lib

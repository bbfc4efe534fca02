# Worst hold and setup at the SRAM inputs (clk aside) at one corner, in one
# session, with the view's setup and hold checks as they are or derated by
# CHECK_CHECK_DERATE (set_timing_derate -cell_check, early and late). A report
# for the run records, not a pass or fail check.
set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2*] *_250407.*]
source $platform/liberty_suppressions.tcl
foreach library $libraries { read_liberty $library }
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(CHECK_DB)
source $platform/setRC.tcl
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
unset -nocomplain ::env(PSC_SCAN_FREE)
foreach file $::env(CHECK_SDC) { read_sdc $file }
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_CHECK_DERATE)] && $::env(CHECK_CHECK_DERATE) ne ""} {
    set factor $::env(CHECK_CHECK_DERATE)
    set_timing_derate -cell_check -early $factor [get_lib_cells */fakeram_256x64]
    set_timing_derate -cell_check -late $factor [get_lib_cells */fakeram_256x64]
    puts "SRAM setup and hold checks derated by $factor"
} else {
    puts "SRAM setup and hold checks as the view gives them"
}
set srams [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"]
if {[llength $srams] != 8} {
    error "expected 8 fakeram_256x64 instances, found [llength $srams]"
}
set names {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    set name [get_full_name $pin]
    if {![string match */clk $name]} { lappend names $name }
}
set inputs [get_pins $names]
report_checks -path_delay min -to $inputs -format full_clock -digits 2
report_checks -path_delay max -to $inputs -format end -group_path_count 3 -digits 2

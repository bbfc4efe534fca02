# Hold at FF on a routed database, in a one-corner (P_MODE=single) or a two-corner
# (P_MODE=multi) session, with the parasitics P_SPEF; the library lists are the
# ones that sign-off loads at SS and FF, one file a line, in /tmp/corr.
# Run for run closure-probe as: P_MODE=single P_SPEF=FILE openroad -exit probe.tcl
# (the database and SDC paths below are those of the first-pass clean clone).
set mode $::env(P_MODE)
set spef $::env(P_SPEF)
if {$mode eq "single"} {
  foreach l [split [string trim [exec cat /tmp/corr/libs_FF.txt]] \n] { read_liberty $l }
} else {
  define_corners slow fast
  foreach l [split [string trim [exec cat /tmp/corr/libs_SS.txt]] \n] { read_liberty -corner slow $l }
  foreach l [split [string trim [exec cat /tmp/corr/libs_FF.txt]] \n] { read_liberty -corner fast $l }
}
read_db /var/cache/psc-pdn/build/psc/final.odb
if {$mode eq "single"} { read_spef $spef } else { read_spef -corner slow $spef; read_spef -corner fast $spef }
set ::clock_tree_built 1
read_sdc /var/cache/psc-pdn/src/constraints/func.sdc
set_propagated_clock [all_clocks]
if {$mode eq "single"} {
  puts "RESULT hold worst [worst_slack -min]"
  report_checks -path_delay min -to u_lane_control/control_6[4]\$_SDFF_PP0_/SI -format full_clock_expanded -digits 4
} else {
  puts "RESULT hold worst fast [worst_slack -min -corner fast]"
  report_checks -path_delay min -corner fast -to u_lane_control/control_6[4]\$_SDFF_PP0_/SI -format full_clock_expanded -digits 4
}
report_checks -path_delay min -from [get_ports scan_in*] -format end -group_path_count 20 
foreach n [array names ::clock_arrival::chosen] { puts "REF $n" }

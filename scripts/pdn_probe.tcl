# Static IR-drop probe of power grid variants on a placed or routed psc database
#
# Usage, from the repository root, through the flow's environment:
#   PSC_PROBE_DB=5_4_eco.odb PSC_PROBE_M5_PITCH=5.4 PSC_PROBE_M67_PITCH=10.8 \
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
#     run RUN_SCRIPT=$PWD/scripts/pdn_probe.tcl RUN_LOG_NAME_STEM=pdn_probe
#
# The database is read from the flow's results folder. Its signal wires and its
# grid are removed, and the grid of flow/pdn.tcl is built again with the M5
# strap pitch and the M6 and M7 strap pitch replaced by the values given (each
# unchanged when its variable is unset). The flow's own static analysis then
# reports the worst drop on VDD and VSS at the slow corner, with the cells'
# default activity. It is an estimate for comparing grids with each other,
# not the sign-off figure: on run w6-route-eco it read 16.2% on VDD where the
# sign-off command read 7.49%. The script exits 1 if the analysis reports no
# figure.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PSC_PROBE_DB) 5_route.sdc
# As in flow/finish.tcl: the platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
pdngen -ripup
pdngen -reset

set spec [read [open $::env(FLOW_DIR)/pdn.tcl]]
if {[info exists ::env(PSC_PROBE_M5_PITCH)]} {
    set count [regsub {(-grid core -layer M5 [^\n]*-pitch) [0-9.]+} $spec "\\1 $::env(PSC_PROBE_M5_PITCH)" spec]
    if {$count != 1} {
        puts "PDN PROBE FAIL no core M5 strap in flow/pdn.tcl"
        exit 1
    }
}
if {[info exists ::env(PSC_PROBE_M67_PITCH)]} {
    foreach layer {M6 M7} {
        set count [regsub "(-grid core -layer $layer \[^\n\]*-pitch) \[0-9.\]+" $spec "\\1 $::env(PSC_PROBE_M67_PITCH)" spec]
        if {$count != 1} {
            puts "PDN PROBE FAIL no core $layer strap in flow/pdn.tcl"
            exit 1
        }
    }
}
eval $spec
pdngen

set failures 0
foreach {net volts} [list VDD $::env(VOLTAGE) VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    sta::redirect_string_begin
    analyze_power_grid -net $net
    set text [sta::redirect_string_end]
    if {[regexp {Percentage drop\s*:\s*([0-9.]+)} $text -> percent]} {
        puts [format "PDN PROBE %s worst drop %.2f%% (M5 pitch %s, M6 and M7 pitch %s)" $net $percent \
            [expr {[info exists ::env(PSC_PROBE_M5_PITCH)] ? $::env(PSC_PROBE_M5_PITCH) : "as built"}] \
            [expr {[info exists ::env(PSC_PROBE_M67_PITCH)] ? $::env(PSC_PROBE_M67_PITCH) : "as built"}]]
    } else {
        puts "PDN PROBE FAIL no drop figure for $net"
        incr failures
    }
}
if {$failures} {
    exit 1
}

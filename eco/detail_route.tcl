# Detailed routing of the ECO in place, on the patched database itself
#
# The nets that the patch and repair left without wires get global routes by
# an incremental global route, and the router then works on the whole block
# with every other net's wires as they stand. Routing those nets alone in a
# scratch database, with the other nets held as special wires, gave a clean
# report from the router but new rule violations at sign-off and in the
# router's own rule check of the patched database (corner spacing above all):
# the router there checks nothing between two fixed shapes and misses some
# rules against held wires (run black-eco).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PSC_ECO_DIR)/2_repair.odb
read_sdc $::env(PSC_ECO_DIR)/2_repair.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The release flow's routing layers and adjustments (flow/route_prep.tcl)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25

set to_route {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend to_route $net
    }
}
utl::info ECO 30 "[llength $to_route] nets to route."

# Pins that the router found without an access point in an earlier run
# (eco/route_pins.txt): their nets' wires are taken off before the first try.
proc release_pin_net {pin} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error ECO 37 "eco/route_pins.txt names pin $pin, which the database does not have."
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    $iterm connect $net
    return [$net getName]
}
set handle [open $::env(PSC_ECO_ROUTE_PINS)]
set known_pins [split [string trim [read $handle]] "\n"]
close $handle

global_route -start_incremental
foreach net $to_route {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
foreach pin $known_pins {
    utl::info ECO 38 "Wires of [release_pin_net $pin] taken off (pin $pin)."
}
global_route -end_incremental

# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the ECO did not touch: the first in-place run stopped so after 31 min,
# in its third iteration, on u_lane0/frames[136]$_DFF_P_/D. That net's wires
# are then destroyed, it gets a global route, and the router runs again, up to
# three times. The pin is read from this step's own log, since the error
# carries only its number.
proc reroute_pin_net {} {
    set log $::env(LOG_DIR)/$::env(PSC_ECO_ROUTE_LOG).log
    set handle [open $log]
    set text [read $handle]
    close $handle
    set matches [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $matches] == 0} {
        return ""
    }
    set pin [lindex $matches end]
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error ECO 35 "DRT-1231 names pin $pin, which the database does not have."
    }
    set net [$iterm getNet]
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    $iterm connect $net
    global_route -end_incremental
    return [$net getName]
}

set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
            -droute_end_iter $::env(PSC_ECO_ROUTE_ITERATIONS)} message]} {
        break
    }
    set net [reroute_pin_net]
    if {$net eq "" || $attempt >= 4} {
        error $message
    }
    utl::warn ECO 36 "Attempt $attempt stopped on a pin of $net without access; its wires are taken off and the router runs again."
}
utl::info ECO 31 "Detailed route took [expr {[clock seconds] - $start}] s in $attempt attempts."

set violations 0
set handle [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
while {[gets $handle line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $handle
utl::info ECO 32 "$violations router violations left."
# The database is written before the checks, so that a failed route can be
# read: the run with eco/route_pins.txt ended with no violation but with
# unrouted nets, and its wires were lost.
write_db $::env(PSC_ECO_DIR)/3_route.odb
if {![design_is_routed -verbose]} {
    utl::error ECO 33 "The ECO's detailed route left unrouted nets."
}
if {$violations > 0} {
    utl::error ECO 34 "The ECO's detailed route left $violations violations (eco_route_drc.rpt)."
}

# Detailed routing of the ECO in place, on the patched database itself
#
# The nets that the patch and repair left without wires get global routes,
# and the router then works on the whole block with every other net's wires
# as they stand. A full global_route on the routed database routes only the
# nets without wires: on the second patch it reported 821 routed nets, the
# count of nets without wires, in 5 s. The incremental global route, which the
# first in-place runs used, gave no guides in a new session (global_route
# -start_incremental and -end_incremental, 4 s): 684 of the 821 nets stayed
# without guides, and the router left them without wires and did not name
# them (run black-eco). Routing those nets alone in a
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
    return [$net getName]
}
set handle [open $::env(PSC_ECO_ROUTE_PINS)]
set known_pins [split [string trim [read $handle]] "\n"]
close $handle

foreach pin $known_pins {
    utl::info ECO 38 "Wires of [release_pin_net $pin] taken off (pin $pin)."
}
global_route -verbose
set unguided 0
foreach net $to_route {
    if {[llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided > 0} {
    utl::error ECO 39 "$unguided of the nets to route have no global route."
}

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
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    global_route
    if {[llength [$net getGuides]] == 0} {
        utl::error ECO 40 "[$net getName] has no global route after its wires were taken off."
    }
    return [$net getName]
}

# The clock nets' non-default rule (double spacing) is taken off while the
# router runs and put back after. With it, the router rewrote 317 of release
# 1.0's clock nets all over the block, and moved 226 signal nets beside them,
# where the ECO changed nothing: 1,423 nets rerouted against the goal of 1,110
# (run black-eco-2). Sign-off holds those nets to the LEF's spacing, as the
# router then does. Without the rule the router still writes back each of
# those nets in its old shapes but without the rule's marks on its segments
# (287 nets, run black-eco-3): see below.
set rule_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend rule_nets [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
utl::info ECO 41 "Non-default rule taken off [llength $rule_nets] nets while the router runs."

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
foreach pair $rule_nets {
    lassign $pair net rule
    $net setNonDefaultRule $rule
}
utl::info ECO 42 "Non-default rule put back on [llength $rule_nets] nets."

# Each of those nets whose shapes the router left as they were gets its wire
# from the start database back, with the rule's marks on its segments, so
# that only the nets that the ECO moved differ from release 1.0.
proc wire_shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_RULE $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
            continue
        }
        set item [list $op]
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            lappend item [[$decoder getLayer] getName]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lappend item [$decoder getPoint]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend item [[$decoder getVia] getName]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend item [[$decoder getTechVia] getName]
        }
        lappend items $item
    }
    return $items
}
proc wire_raw {wire} {
    set raw {}
    for {set i 0} {$i < [$wire count]} {incr i} {
        lappend raw [$wire getData $i] [$wire getOpcode $i]
    }
    return $raw
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(PSC_ECO_START)
set start_block [[$start_db getChip] getBlock]
set restored 0
set moved 0
foreach pair $rule_nets {
    set net [lindex $pair 0]
    set old_net [$start_block findNet [$net getName]]
    set wire [$net getWire]
    if {$old_net eq "NULL" || [$old_net getWire] eq "NULL" || $wire eq "NULL"} {
        continue
    }
    set old_wire [$old_net getWire]
    set shapes [wire_shapes $old_wire]
    if {[wire_shapes $wire] ne $shapes} {
        incr moved
        continue
    }
    if {[wire_raw $wire] eq [wire_raw $old_wire]} {
        continue
    }
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    $wire append $old_wire
    if {[wire_shapes $wire] ne $shapes} {
        utl::error ECO 43 "The start wire of [$net getName] did not copy as it was."
    }
    incr restored
}
odb::dbDatabase_destroy $start_db
utl::info ECO 44 "Of those nets, $restored got their start wires back and $moved were rerouted."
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

# psc preparation for global routing: a buffer at each scan port, and the
# global router's layer adjustments
#
# The flow buffers the ports at the floorplan, before the scan chains exist, so
# the chains' ends met their scan_in and scan_out ports with no cell between
# (sign-off's port_buffers item failed on 7 of them). Each scan port now gets a
# buffer of its own beside its pin, between the pin and all that the port met
# before, and the buffers are legalised with the rest.
#
# Each scan_in port gets a second buffer in series. A scan_in port may change
# as soon as the clock edge has passed the block's mean arrival, and the first
# flop of a chain can sit on a gated branch some 25 ps later than the mean, so
# the short path from the pin to its SI pin was the block's hold limit: +3.8 ps
# at FF after a hold buffer of the repair (run first-pass), against a guard
# band of 8 ps. The scan_in paths have 659 ps of setup room in function mode
# and more in shift mode, so the second buffer costs no setup.
#
# The net that meets a port keeps the port's name: the old net, which goes on
# meeting the chain, is renamed, and the new net between the port and its
# buffer takes the name. A netlist written from any later stage then joins
# each port to the right net.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PSC_PORT_BUFFER)]
if {$buffer_master eq "NULL"} {
    utl::error FLW 941 "No buffer cell $::env(PSC_PORT_BUFFER)."
}
set core [$block getCoreArea]
set inset [expr {4 * [$buffer_master getHeight]}]

set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in*} $name] && ![string match {scan_out*} $name]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 942 "Scan port $name is not connected."
    }
    if {[$net getName] eq $name} {
        $net rename "psc_port_net_$count"
    }
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 945 "A net other than the port's own is named $name."
    }
    set port_net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master "psc_port_buffer_$count"]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
        # A second buffer of the same kind follows, for hold (see above).
        set delay_net [odb::dbNet_create $block "psc_scan_in_delay_net_$count"]
        set delay [odb::dbInst_create $block $buffer_master "psc_scan_in_delay_$count"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $delay_net
        [$delay findITerm A] connect $delay_net
        [$delay findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
    # Beside the pin, inside the core; legalisation moves it onto a free site.
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT"} {
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
    }
    incr count
}
if {$count != 16} {
    utl::error FLW 943 "Expected 16 scan ports, buffered $count."
}
utl::info FLW 944 "$count scan ports buffered with $::env(PSC_PORT_BUFFER)."
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
        utl::error FLW 946 "Port [$bterm getName] meets net [$net getName]."
    }
}
global_connect
detailed_placement
check_placement -verbose

# Layer adjustments for the global router only (the placer read the platform's
# 0.25 on every layer). The first routed run needed ten detailed-routing passes
# and 2 h 7 min, most of the early violations being end-of-line and spacing on
# M2 and M3 beside the pins (run first-pass). Less of M2 and M3 is offered, so
# that the global router sends more of the through wiring up to M4 and above
# and leaves the lower layers to pin access.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25

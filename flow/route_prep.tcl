# psc preparation for global routing: a buffer at each scan port
#
# The flow buffers the ports at the floorplan, before the scan chains exist, so
# the chains' ends met their scan_in and scan_out ports with no cell between
# (sign-off's port_buffers item failed on 7 of them). Each scan port now gets a
# buffer of its own beside its pin, between the pin and all that the port met
# before, and the buffers are legalised with the rest.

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
    set port_net [odb::dbNet_create $block "psc_port_net_$count"]
    set buffer [odb::dbInst_create $block $buffer_master "psc_port_buffer_$count"]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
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
    incr count
}
if {$count != 16} {
    utl::error FLW 943 "Expected 16 scan ports, buffered $count."
}
utl::info FLW 944 "$count scan ports buffered with $::env(PSC_PORT_BUFFER)."
global_connect
detailed_placement
check_placement -verbose

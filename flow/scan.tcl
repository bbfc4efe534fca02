# psc scan: flop swap after the floorplan, chain stitching after global placement

# scan_replace fails on ASAP7, so this script does both steps on the database.
# The flow sources it twice. Before placement it swaps every DFFHQN/DFFLQN for
# the SDFH/SDFL of the same size and Vt. Once the scan flops have locations it
# stitches them into balanced chains. The scan flops have only QN, so every
# chain inverts at each stage.

source $::env(FLOW_DIR)/setup.tcl

proc iterm_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc swap_scan_flops {} {
    set block [psc_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(ASYNC_DFF|DFFHQx|DHL|DLL)} $master]} {
            utl::error FLW 911 "No scan equivalent for [$inst getName] ($master)."
        }
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
            continue
        }
        set scan_master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_$vt"]
        set name [$inst getName]
        set clock [iterm_net $inst CLK]
        set data [iterm_net $inst D]
        set output [iterm_net $inst QN]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        [$scan_inst findITerm CLK] connect $clock
        [$scan_inst findITerm D] connect $data
        [$scan_inst findITerm SE] connect $scan_enable
        if {$output ne "NULL"} {
            [$scan_inst findITerm QN] connect $output
        }
        incr swapped
    }
    utl::info FLW 912 "Swapped $swapped flops for scan flops."
}

# Order one chain's flops: down the west half of its strip, up the east half.
proc strip_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]]
    set half [expr {[llength $by_x] / 2}]
    set down [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
    set up [lmap item [lrange $by_x $half end] {lindex $item 0}]
    set down [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $down]
    set up [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $up]
    return [concat $down $up]
}

# A QN to SI hop between two clock gates, or between a gate and the free
# clock, sees their skew with almost no logic to cover it, and each such hop
# needs hold buffers. Flops of one clock net are therefore kept together, the
# groups in the order of their mean position along the strip.
proc chain_order {flops} {
    set rank 0
    set groups [dict create]
    foreach inst [strip_order $flops] {
        dict lappend groups [[iterm_net $inst CLK] getName] [list $rank $inst]
        incr rank
    }
    set means {}
    dict for {clock members} $groups {
        set total 0
        foreach member $members {
            incr total [lindex $member 0]
        }
        lappend means [list [expr {double($total) / [llength $members]}] $clock]
    }
    set order {}
    foreach entry [lsort -real -index 0 $means] {
        foreach member [dict get $groups [lindex $entry 1]] {
            lappend order [lindex $member 1]
        }
    }
    return $order
}

proc output_net {inst} {
    set net [iterm_net $inst QN]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [psc_block] "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The net that a chain starts from: the scan_in port, or the output of the
# port buffer when the flow has added one.
proc chain_source {port} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            return [iterm_net [$iterm getInst] Y]
        }
    }
    return $net
}

# scan_out is tied low in the RTL. Walk back from the port over any port
# buffers to the tie cell, hand its loads to the chain's last flop and drop it.
proc drive_from_chain {port chain_net} {
    set net [$port getNet]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set net [iterm_net $driver A]
        set driver [driver_of $net]
    }
    if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
        utl::error FLW 914 "[$port getName] is not tied low."
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
        utl::error FLW 915 "The tie cell of [$port getName] drives other loads."
    }
    odb::dbInst_destroy $driver
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $chain_net
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $chain_net
    }
    odb::dbNet_destroy $net
}

proc stitch_scan_chains {chains} {
    set block [psc_block]
    set flops [lsort -integer -index 1 [lmap inst [psc_scan_flops] {list $inst [lindex [$inst getLocation] 0]}]]
    set flops [lmap item $flops {lindex $item 0}]
    set count [llength $flops]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $count / $chains}]
        set members [chain_order [lrange $flops $start [expr {$end - 1}]]]
        set start $end

        set previous [chain_source [$block findBTerm "scan_in\[$chain\]"]]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }
        drive_from_chain [$block findBTerm "scan_out\[$chain\]"] $previous
        utl::info FLW 913 "Scan chain $chain: [llength $members] flops."
    }
}

set first_flop [lindex [psc_scan_flops] 0]
if {$first_flop eq "" || ![$first_flop isPlaced]} {
    swap_scan_flops
} else {
    stitch_scan_chains $psc_scan_chains
}

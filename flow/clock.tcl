# psc clock tree: SRAM clock pins on the register tree

# The flow sources this file before and after clock_tree_synthesis, in one
# session. The tree builder would give the SRAMs a macro tree of their own,
# clocked well apart from the window file flops that their data reaches in one
# cycle. We take their clock pins off before the tree is built. Afterwards each
# SRAM gets a BUFx12 of its own beside its clock pin, driven from the tree two
# levels above the nearest register leaf buffer. The SRAM clock pin loads 25 fF,
# so a buffer one level above the leaves still clocked the SRAMs 17 ps after
# the flops, as did hanging them on a leaf net, and each SRAM input then
# needed about seven hold buffers.

source $::env(FLOW_DIR)/setup.tcl

proc detach_sram_clocks {} {
    foreach {bank inst} [psc_sram_banks] {
        [$inst findITerm clk] disconnect
    }
    set ::psc_sram_clocks_detached 1
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Whether a clock net reaches the clock port over buffers alone
proc ungated {net} {
    set inst [driver_of $net]
    while {$inst ne "NULL"} {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        set inst [driver_of $net]
    }
    return 1
}

# Leaf buffers of the ungated tree that clock flops
proc leaf_buffers {} {
    set leaves {}
    set seen {}
    foreach inst [psc_scan_flops] {
        set net [[$inst findITerm CLK] getNet]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && [ungated $net]} {
            lappend leaves $driver
        }
    }
    return $leaves
}

# The placement blockage around a macro
proc keepout_of {inst} {
    set box [$inst getBBox]
    foreach blockage [[psc_block] getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            return $area
        }
    }
    return $box
}

proc attach_sram_clocks {} {
    set block [psc_block]
    set leaves [leaf_buffers]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    foreach {bank inst} [psc_sram_banks] {
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        # PSC_SRAM_CLOCK_LEVELS (default 2) is how far above the leaf's output
        # the SRAM's own buffer is driven.
        set stage_buffers {}
        set parent [[$best findITerm Y] getNet]
        set levels [expr {[info exists ::env(PSC_SRAM_CLOCK_LEVELS)] ? $::env(PSC_SRAM_CLOCK_LEVELS) : 2}]
        for {set level 0} {$level < $levels} {incr level} {
            set parent [[[driver_of $parent] findITerm A] getNet]
        }

        # Buffer just outside the keep-out on the pin side
        set buffer [odb::dbInst_create $block $master "clkbuf_sram_$bank"]
        set net [odb::dbNet_create $block "clknet_sram_$bank"]
        $net setSigType CLOCK
        # PSC_SRAM_CLOCK_STAGES (default 1) buffers in series feed the SRAM.
        set stages [expr {[info exists ::env(PSC_SRAM_CLOCK_STAGES)] ? $::env(PSC_SRAM_CLOCK_STAGES) : 1}]
        set source $parent
        for {set stage 1} {$stage < $stages} {incr stage} {
            set first [odb::dbInst_create $block $master "clkbuf_sram_${bank}_stage_$stage"]
            set first_net [odb::dbNet_create $block "clknet_sram_${bank}_stage_$stage"]
            $first_net setSigType CLOCK
            [$first findITerm A] connect $source
            [$first findITerm Y] connect $first_net
            set source $first_net
            lappend stage_buffers $first
        }
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $pin connect $net
        set box [keepout_of $inst]
        if {$x - [$box xMin] < [$box xMax] - $x} {
            set buffer_x [expr {[$box xMin] - [$master getWidth]}]
        } else {
            set buffer_x [$box xMax]
        }
        $buffer setLocation $buffer_x $y
        $buffer setPlacementStatus PLACED
        foreach first $stage_buffers {
            $first setLocation $buffer_x $y
            $first setPlacementStatus PLACED
        }
        utl::info FLW 921 "SRAM bank $bank clocked from [$parent getName] by its own buffer, [format %.1f [psc_um $best_distance]] um from the nearest leaf buffer."
    }
    global_connect
}

if {![info exists ::psc_sram_clocks_detached]} {
    # Clock wires go on M5, which has a third of the platform's average resistance.
    set_wire_rc -clock -layer M5
    detach_sram_clocks
} else {
    attach_sram_clocks
    unset ::psc_sram_clocks_detached

    # Port budgets follow the built tree.
    set ::clock_tree_built 1
    source $::env(PSC_SDC)
    estimate_parasitics -placement
    repair_timing_helper -setup
    repair_timing_helper -hold
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_tns
    report_wns
    report_worst_slack -min
}

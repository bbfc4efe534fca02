# psc clock tree: SRAM clock pins on the register tree

# The flow sources this file before and after clock_tree_synthesis, in one
# session. The tree builder would give the SRAMs a macro tree of their own,
# clocked well apart from the window file flops that their data reaches in one
# cycle. We take their clock pins off before the tree is built and hang each
# one on the leaf net that clocks the nearest flops afterwards.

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

# Ungated leaf clock nets that drive flops, with the location of their buffer
proc leaf_clock_nets {} {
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
            dict set leaves [$net getName] [$driver getLocation]
        }
    }
    return $leaves
}

proc attach_sram_clocks {} {
    set block [psc_block]
    set leaves [leaf_clock_nets]
    foreach {bank inst} [psc_sram_banks] {
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found x y
        set best ""
        set best_distance 0
        dict for {name location} $leaves {
            lassign $location leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        $pin connect [$block findNet $best]
        utl::info FLW 921 "SRAM bank $bank clocked from $best, [format %.1f [psc_um $best_distance]] um from its buffer."
    }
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
    repair_timing_helper
    detailed_placement
    check_placement -verbose
}

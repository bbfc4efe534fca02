# Floorplan and scan check for psc
#
# Usage, from the repository root:
#   CHECK_DB=build/psc/place.odb openroad -no_init -exit scripts/check_floorplan.tcl
#   CHECK_DEF=tests/cases/floorplan_bad.def openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_CONFIG names the flow settings (default flow/config.mk). The script
# exits 1 on any miss. tests/cases/floorplan_bad.def is a deliberately wrong
# floorplan (square outline, unmirrored west column, swapped stream pins, a clock
# wire on M8, no keep-outs or chains) on which it must fail.

set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Inputs
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(CHECK_DEF)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_DB)
}
set config_file flow/config.mk
if {[info exists ::env(CHECK_CONFIG)]} {
    set config_file $::env(CHECK_CONFIG)
}
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
result outline [expr {abs($aspect - 1.6) <= 0.016}] [format "%.3f x %.3f um, %.3f tall to 1 wide" $width $height $aspect]

# The outline is frozen, with the core 2.16 um inside the die on every side.
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.2f [um $value]}]
result frozen_outline [expr {$outline eq {0.00 0.00 139.05 222.48 2.16 2.16 136.89 220.32}}] "die and core $outline"

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The outline was sized at 46%, and placement repair may add up to ten points.
result utilization [expr {$utilization >= 44.0 && $utilization <= 56.0}] \
    [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]

# SRAM columns
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    }
}
result sram_count [expr {[dict size $banks] == 8}] "[dict size $banks] banks found"
set west_edges {}
set east_edges {}
dict for {bank inst} $banks {
    set orient [$inst getOrient]
    set x [um [[$inst getBBox] xMin]]
    if {$bank < 4} {
        result "bank $bank orientation" [expr {$orient eq "MY"}] "$orient, pins face the channel only if MY"
        lappend west_edges [um [[$inst getBBox] xMax]]
    } else {
        result "bank $bank orientation" [expr {$orient eq "R0"}] "$orient, pins face the channel only if R0"
        lappend east_edges $x
    }
}
if {[llength $west_edges] && [llength $east_edges]} {
    set channel [expr {[tcl::mathfunc::min {*}$east_edges] - [tcl::mathfunc::max {*}$west_edges]}]
    result channel [expr {$channel > 10.0}] [format "%.1f um between the columns" $channel]
}

# Keep-outs
dict for {bank inst} $banks {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] < [$box xMin] && [$area xMax] > [$box xMax] && [$area yMin] < [$box yMin] && [$area yMax] > [$box yMax]} {
            set covered 1
        }
    }
    result "bank $bank keep-out" $covered "placement blockage around the SRAM"
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set area [$blockage getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            incr intruders
        }
    }
}
result keep-out_clear [expr {$intruders == 0}] "$intruders cells inside keep-outs"

# Pin sides
proc pin_side {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMax] >= [$die yMax]} { return north }
            if {[$box yMin] <= [$die yMin]} { return south }
        }
    }
    return none
}
set expected {s_axis_* west m_axis_* east clk north rst_n north scan_* north}
set misplaced {}
set seen 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr seen
    set wanted none
    foreach {pattern side} $expected {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {[pin_side $bterm] ne $wanted} {
        lappend misplaced "$name ([pin_side $bterm], not $wanted)"
    }
}
result pin_sides [expr {$seen > 0 && [llength $misplaced] == 0}] "$seen signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# Routing layers
set top_signal [dict get $settings MAX_ROUTING_LAYER]
result signal_layers [expr {[dict get $settings MIN_ROUTING_LAYER] in {M1 M2} && $top_signal eq "M7"}] \
    "[dict get $settings MIN_ROUTING_LAYER] to $top_signal in $config_file"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set high {}
# The database gives no layer for the shapes of a routed wire in Tcl, so routed
# signal wires are read from a DEF of the block: a segment on M8 or M9, or a via
# up to them, in the NETS section breaks the rule.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set def_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] "check_floorplan_[pid].def"]
    write_def $def_file
    set in_nets 0
    set net_name ""
    set def [open $def_file]
    while {[gets $def line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            set in_nets 0
        } elseif {$in_nets} {
            if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
                set net_name $name
            }
            if {[regexp {(ROUTED|NEW)\s+(M8|M9|Pad)\M} $line] || [regexp {\m(VIA78|VIA89|VIA9Pad)\M} $line]} {
                if {[lsearch -exact $high $net_name] < 0} {
                    lappend high $net_name
                }
            }
        }
    }
    close $def
    file delete $def_file
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
}
result signal_wires [expr {[llength $high] == 0}] "[llength $high] signal nets or pins above M7"
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend supply_pins [[$box getTechLayer] getName]
                }
            }
        }
    }
}
set supply_layers [lsort -unique $supply_pins]
result supply_pins [expr {$supply_layers eq "M9"}] "supply pins on: $supply_layers"

# Scan chains
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend plain [$inst getName]
    } elseif {[string match SDF* $master]} {
        incr scan_flops
    }
}
result scan_flops [expr {$scan_flops > 0 && [llength $plain] == 0}] "$scan_flops scan flops, [llength $plain] plain flops"

proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
        # Buffers that repair inserted on a chain are followed.
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            set found [next_flop [[[$iterm getInst] findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}
proc reaches_port {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            if {[reaches_port [[[$iterm getInst] findITerm Y] getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set complete 0
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set net [$port getNet]
        set inst [next_flop $net]
        while {$inst ne "NULL" && $length <= $scan_flops} {
            incr length
            set net [[$inst findITerm QN] getNet]
            if {[reaches_port $net "scan_out\[$chain\]"]} {
                set complete 1
                break
            }
            set inst [next_flop $net]
        }
    }
    lappend lengths $length
    if {$complete} {
        incr stitched $length
    }
    result "scan chain $chain" $complete "$length flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_balance [expr {$scan_flops > 0 && $spread <= 1 && $stitched == $scan_flops}] "lengths $lengths, $stitched of $scan_flops flops on chains"

if {$failures} {
    puts "check_floorplan: $failures misses"
    exit 1
}
puts "check_floorplan: all checks passed"

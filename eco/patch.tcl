# Functional ECO on release 1.0's final database, up to repair
#
# The edits that eco/patch.py wrote are made on the routed database; each net
# whose pins change loses its wires, and the route step gives those nets
# global and detailed routes (eco/detail_route.tcl). Every cell of the start
# database keeps its place: new cells are legalised around locked neighbours,
# and repair may add cells but resizes none of the old ones.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PSC_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(PSC_SDC)
set_propagated_clock [all_clocks]
# The flow's barred cells, which each of the release flow's stages sets: without
# this line the ECO's hold repair used 27 HB4xp67 delay cells, which the
# project's scan chain trace does not follow (run black-eco-4).
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set eco_dir $::env(PSC_ECO_DIR)

proc save {name} {
    write_db $::eco_dir/$name.odb
    write_sdc -no_timestamp $::eco_dir/$name.sdc
}

proc report_slack {label} {
    foreach corner $::env(CORNERS) {
        puts [format "%s %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# Pins of each net, to find the nets whose connections change
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

proc destroy_wires {names} {
    set count 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Edits called by the generated patch
set new_cells {}
set new_flops {}
set freed_nets {}

# New gates take the LVT flavour: they sit on the input stage's longest path.
proc psc_eco_cell {name master} {
    regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} master
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lappend ::new_cells $name
}

proc psc_eco_connect {name pin net} {
    [[[ord::get_db_block] findInst $name] findITerm $pin] connect $net
}

# A new register becomes the scan flop of its size and flavour, as the flow's
# own scan swap does.
proc psc_eco_flop {name master} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        utl::error ECO 1 "No scan flop for $name ($master)."
    }
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    [$inst findITerm QN] connect [odb::dbNet_create $block "${name}_qn"]
    lappend ::new_cells $name
    lappend ::new_flops $name
}

proc psc_eco_output_net {name pin} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "${name}_[string tolower $pin]"]
    }
    return [$iterm getNet]
}

proc psc_eco_endpoint {name pin net} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::freed_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
}

# Logic left without loads, back from the nets that the edits freed
proc sweep {names} {
    set block [ord::get_db_block]
    set removed {}
    while {[llength $names] > 0} {
        set names [lassign $names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [load_count $net] > 0} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "NULL" && [is_logic $driver]} {
            set live 0
            set inputs {}
            foreach iterm [$driver getITerms] {
                set pin_net [$iterm getNet]
                if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isOutputSignal] && [load_count $pin_net] > 0} {
                    set live 1
                }
                if {[$iterm isInputSignal]} {
                    lappend inputs [$pin_net getName]
                }
            }
            if {$live} {
                continue
            }
            lappend removed [$driver getName]
            odb::dbInst_destroy $driver
            lappend names {*}$inputs
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

# Each old net that feeds new cells does so through a new buffer of its own,
# so that the old net gains one load and repair works on new nets only. Where
# the old net is an inverter's output, the tap is an inverter on that
# inverter's input instead, which gives the same value one stage earlier and
# leaves the inverter's (often long, heavily loaded) net alone: on the first
# routed ECO the worst setup path ran through such a net (45 ps of wire to the
# tap at 160 ps of slew, from an inverter with 33 loads). Each tap is seeded at
# the cell that drives the net it reads (::tap_anchor), not amid the net's
# loads.
proc tap_old_nets {} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [dict exists $::new_net_set [$net getName]]} {
            continue
        }
        set new_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [dict exists $::new_cell_set [[$iterm getInst] getName]]} {
                lappend new_loads $iterm
            }
        }
        if {[llength $new_loads] == 0} {
            continue
        }
        set driver [net_driver $net]
        set master $buffer
        set source $net
        if {$driver ne "NULL" && [string match {INVx*} [[$driver getMaster] getName]]} {
            set input [[$driver findITerm A] getNet]
            if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && [net_driver $input] ne "NULL"} {
                set master $inverter
                set source $input
                set driver [net_driver $input]
            }
        }
        set name "eco_tap_[llength $taps]"
        set tap [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        foreach iterm $new_loads {
            $iterm disconnect
            $iterm connect $output
        }
        if {$driver ne "NULL"} {
            dict set ::tap_anchor $name [$driver getName]
        }
        [$tap findITerm A] connect $source
        [$tap findITerm Y] connect $output
        dict set ::new_net_set "${name}_net" 1
        lappend taps $name
    }
    lappend ::new_cells {*}$taps
    mark_new $taps
    return [llength $taps]
}

# The cell that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Placement seeds: each new cell at the mean of the placed cells on its nets,
# and each tap at the cell that drives the net it reads
proc seed_locations {names} {
    set block [ord::get_db_block]
    set placed [dict create]
    foreach name $names {
        if {[dict exists $::tap_anchor $name]} {
            dict set placed $name [[$block findInst [dict get $::tap_anchor $name]] getLocation]
        }
    }
    for {set pass 0} {$pass < 30} {incr pass} {
        foreach name $names {
            if {[dict exists $::tap_anchor $name]} {
                continue
            }
            set inst [$block findInst $name]
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
                    continue
                }
                set others [$net getITerms]
                if {[llength $others] > 40} {
                    continue
                }
                foreach other $others {
                    set peer [$other getInst]
                    set peer_name [$peer getName]
                    if {$peer_name eq $name} {
                        continue
                    }
                    if {[dict exists $placed $peer_name]} {
                        lassign [dict get $placed $peer_name] x y
                    } elseif {[$peer isPlaced] && ![dict exists $::new_cell_set $peer_name]} {
                        lassign [$peer getLocation] x y
                    } else {
                        continue
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] > 0} {
                dict set placed $name [list \
                    [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            }
        }
    }
    foreach name $names {
        if {![dict exists $placed $name]} {
            utl::error ECO 2 "No placement seed for $name."
        }
        set inst [$block findInst $name]
        $inst setLocation {*}[dict get $placed $name]
        $inst setPlacementStatus PLACED
    }
}

# Legalise the new cells only: every other cell is locked meanwhile. The new
# cells sit beside the west edge's input flops, where the first trial left the
# router thousands of shorts on M2, so each keeps two free sites on either side.
proc place_new_cells {} {
    set block [ord::get_db_block]
    set_placement_padding -instances [get_cells [dict keys $::new_cell_set]] -left 2 -right 2
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_cell_set [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    set_placement_padding -instances [get_cells [dict keys $::new_cell_set]] -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc mark_new {names} {
    foreach name $names {
        dict set ::new_cell_set $name 1
    }
}

# Scan: each new flop goes into the shortest of the chains that pass within
# reach of it, in front of that chain's flop nearest to it, so that the chains
# stay within one flop of each other. The new registers all sit in the west
# strip, so a reach that takes in every chain is used. Chains are traced back
# from each scan flop's SI through buffers.
proc scan_predecessor {inst} {
    set net [[$inst findITerm SI] getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [lindex [$net getBTerms] 0]
        }
        if {[string match {SDF*} [[$driver getMaster] getName]]} {
            return $driver
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                set net [$iterm getNet]
            }
        }
    }
}

proc scan_chains {} {
    set block [ord::get_db_block]
    set next [dict create]
    foreach inst [$block getInsts] {
        if {[string match {SDF*} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
            set previous [scan_predecessor $inst]
            dict set next [$previous getName] $inst
        }
    }
    set chains {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set members {}
        set key "scan_in\[$chain\]"
        while {[dict exists $next $key]} {
            set inst [dict get $next $key]
            lappend members $inst
            set key [$inst getName]
        }
        lappend chains $members
    }
    return $chains
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc stitch_new_flops {flops reach_um} {
    set block [ord::get_db_block]
    set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
    set chains [scan_chains]
    set lengths [lmap members $chains {llength $members}]
    utl::info ECO 10 "Chain lengths before: $lengths"
    foreach name [lsort $flops] {
        set flop [$block findInst $name]
        set candidates {}
        set index 0
        foreach members $chains {
            set nearest ""
            set nearest_distance 1e12
            foreach member $members {
                set d [distance $flop $member]
                if {$d < $nearest_distance} {
                    set nearest $member
                    set nearest_distance $d
                }
            }
            lappend candidates [list $index [lindex $lengths $index] $nearest_distance $nearest]
            incr index
        }
        set near {}
        foreach candidate $candidates {
            if {[lindex $candidate 2] <= $reach} {
                lappend near $candidate
            }
        }
        if {[llength $near] == 0} {
            set near [lrange [lsort -real -index 2 $candidates] 0 0]
        }
        lassign [lindex [lsort -integer -index 1 [lsort -real -index 2 $near]] 0] chain length d member
        set si_net [[$member findITerm SI] getNet]
        [$member findITerm SI] disconnect
        [$flop findITerm SI] connect $si_net
        [$member findITerm SI] connect [[$flop findITerm QN] getNet]
        [$flop findITerm SE] connect [[$member findITerm SE] getNet]
        lset lengths $chain [expr {$length + 1}]
        set chain_members [lindex $chains $chain]
        set position [lsearch -exact $chain_members $member]
        lset chains $chain [linsert $chain_members $position $flop]
        puts "ECO scan: $name into chain $chain before [$member getName], [format %.1f [expr {$d / double([$block getDbUnitsPerMicron])}]] um"
    }
    utl::info ECO 11 "Chain lengths after: $lengths"
}

# Hold on the scan links of the new flops. A new flop's SI takes over the old
# link into the flop it goes in front of, an old net that repair may not
# touch, and its launching flop can sit on a clock branch that arrives well
# before the new flop's: on the second patch u_config/black_gb[1] read -10.6 ps
# of FF hold at placement and -20.3 ps once routed, behind a row-write entry
# flop whose gated branch arrives 70 ps earlier (run black-eco). Each scan
# link into or out of a new flop whose placement estimate of hold slack is
# under the flow's hold margin plus scan_hold_guard gets buffers at its load,
# up to four. Shift timing has a whole cycle of setup to give. The guard is
# small, since each buffer is a net more to route: the other links of that
# patch lost at most 7.7 ps from placement to routing where they were under
# 20 ps, and at most 18.6 ps where they were longer (run black-eco-2).
set scan_hold_guard 5
set scan_hold_buffer BUFx2_ASAP7_75t_R
proc pin_hold_slack {pin} {
    set slack 1e30
    foreach edge {rise fall} {
        set value [get_property $pin slack_min_$edge]
        if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}
proc mend_scan_holds {flops} {
    set block [ord::get_db_block]
    set target [expr {$::env(HOLD_SLACK_MARGIN) + $::scan_hold_guard}]
    set pins {}
    foreach name $flops {
        set flop [$block findInst $name]
        lappend pins "$name/SI"
        foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend pins "[[$iterm getInst] getName]/SI"
            }
        }
    }
    set count 0
    foreach name $pins {
        for {set added 0} {$added < 4} {incr added} {
            set pin [get_pins $name]
            set slack [pin_hold_slack $pin]
            if {$slack >= $target} {
                break
            }
            set iterm [$block findITerm $name]
            lassign [[$iterm getInst] getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $::scan_hold_buffer -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_scan_hold -net_name eco_scan_hold_net
            estimate_parasitics -placement
            puts [format "ECO scan hold: %s %.1f ps, buffer %d" $name $slack [expr {$added + 1}]]
            incr count
        }
        if {$added == 4} {
            puts [format "ECO scan hold: %s %.1f ps after four buffers" $name [pin_hold_slack [get_pins $name]]]
        }
    }
    utl::info ECO 12 "Scan links: $count hold buffers on [llength $pins] links."
}

# Clock: each new flop joins the leaf net of the nearest flop that the clock
# port drives through buffers alone, as the new netlist clocks it from the port.
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
            return gated
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                set net [$iterm getNet]
            }
        }
    }
}

proc clock_new_flops {flops} {
    set block [ord::get_db_block]
    set sinks {}
    foreach inst [$block getInsts] {
        if {[string match {SDF*} [[$inst getMaster] getName]] && ![dict exists $::new_cell_set [$inst getName]]} {
            lappend sinks $inst
        }
    }
    set roots [dict create]
    foreach name $flops {
        set flop [$block findInst $name]
        set ranked [lsort -real -index 1 [lmap sink $sinks {list $sink [distance $flop $sink]}]]
        foreach entry $ranked {
            set net [[[lindex $entry 0] findITerm CLK] getNet]
            if {![dict exists $roots [$net getName]]} {
                dict set roots [$net getName] [clock_root $net]
            }
            if {[dict get $roots [$net getName]] eq "port"} {
                [$flop findITerm CLK] connect $net
                puts "ECO clock: $name on [$net getName] ([llength [$net getITerms]] pins)"
                break
            }
        }
    }
}

# Start
report_slack "start"
set pins_before [net_pins]
set fillers [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^FILLER}]]
remove_fillers

source $::env(PSC_ECO_PATCH)
set new_cell_set [dict create]
set tap_anchor [dict create]
mark_new $new_cells
set removed [sweep $freed_nets]
set new_net_set [dict create]
foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set new_net_set [[$iterm getNet] getName] 1
        }
    }
}
utl::info ECO 6 "[tap_old_nets] old nets tapped."

utl::info ECO 3 "Patch: [llength $new_cells] cells added ([llength $new_flops] flops), [llength $removed] removed, $fillers fillers taken out."
set handle [open $eco_dir/removed.txt w]
puts $handle [join [lsort $removed] \n]
close $handle

# The sign-off command's [frozen] table for this patch
proc toml_list {names} {
    return "\[\n[join [lmap name [lsort $names] {format {  "%s",} [string map {\\ \\\\} $name]}] \n]\n\]"
}
set handle [open $eco_dir/frozen.toml w]
puts $handle "# generated by eco/patch.tcl from the patch (make black-frozen), do not edit"
puts $handle "#"
puts $handle "# The netlist and the logic are not kept, since the patch replaces the cones"
puts $handle "# of the changed registers; nor are the base layers, since the new cells and"
puts $handle "# the filler cells around them change them."
puts $handle "\[frozen\]"
puts $handle "start = \"build/psc/final.odb\""
puts $handle "keep = \[\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"\]"
puts $handle "except = [toml_list [concat $removed $new_flops]]"
puts $handle "reason = \"the cells listed first are the old cones of the changed registers, which the patch leaves without loads and removes; the registers that the patch adds join the clock tree\""
close $handle

seed_locations $new_cells
place_new_cells
clock_new_flops $new_flops
stitch_new_flops $new_flops 1000
set touched [changed_nets $pins_before]
utl::info ECO 4 "[llength $touched] nets touched, [destroy_wires $touched] of them had wires."
save 1_patch

# Repair of the new logic. Old cells keep their size; buffers may still go in.
# Placement estimates serve: the global routes of a partly rerouted database
# stop the resizer's wire trees (RSZ-0074).
estimate_parasitics -placement
report_slack "patched"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $new_net_set [$net getName]]} {
        $net setDoNotTouch 1
    }
}
# The margins are those of the flow's repair after global routing
# (flow/config.mk, SLEW_MARGIN and CAP_MARGIN): without
# them the first routed ECO ended with 58 pins over the slew limit at SS, all
# on one new net of 58 loads.
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
mend_scan_holds $new_flops

# An old cell that repair made wider would have to move: it gets its old size
# back, in the flavour that repair chose.
set added {}
set reverted 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        lappend added $name
        continue
    }
    set before [[ord::get_db] findMaster [dict get $masters_before $name]]
    set after [$inst getMaster]
    if {$before eq $after || [dict exists $new_cell_set $name]} {
        continue
    }
    if {[$before getWidth] == [$after getWidth]} {
        incr swapped
        continue
    }
    regexp {_ASAP7_75t_(\w+)$} [$after getName] -> flavour
    regsub {_ASAP7_75t_\w+$} [$before getName] "_ASAP7_75t_$flavour" same_size
    $inst swapMaster [[ord::get_db] findMaster $same_size]
    incr reverted
}
utl::info ECO 7 "Repair: old cells $swapped swapped in flavour, $reverted given their old size back."
mark_new $added
place_new_cells
set touched [changed_nets $pins_before]
utl::info ECO 5 "Repair: [llength $added] cells added, [llength $touched] nets touched, [destroy_wires $touched] had wires."
estimate_parasitics -placement
report_slack "repaired"
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
save 2_repair

# psc hold repair on the routed database, after the threshold-voltage ECO
#
# flow/eco.tcl slows a cell on a hold path only while its setup slack keeps a
# fixed guard. Here the cells of each path under the hold margin are swapped
# one at a time and timed again, and a swap is kept only if the endpoint's hold
# rises, the setup slack at every pin of the cell stays above the setup margin
# and no hold at the cell falls under the hold margin. A swap moves no pin and
# needs no new wire.
# Where swaps do not reach the margin, one buffer goes in front of the
# endpoint pin, beside it, if the endpoint's setup slack covers the buffer.
# The net that fed the pin then loses its wires, so that eco/detail_route.tcl
# routes it and the buffer's output net with every other wire as it stands.
# Ports, and endpoints that neither step mends, are reported.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
source $::env(FLOW_DIR)/cells.tcl

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set ::clock_tree_built 1
source $::env(PSC_SDC)
set_propagated_clock [all_clocks]

set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)

proc hold_paths {} {
    return [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $::hold_margin]
}

# Instances that drive a data pin on the path, endpoint side first, the
# launching register included
proc path_drivers {path} {
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set inst [get_full_name [get_cells -of_objects $pin]]
            if {[lsearch -exact $names $inst] < 0} {
                lappend names $inst
            }
        }
    }
    return [lreverse $names]
}

# Worst slack over every pin of an instance, setup (max) or hold (min), so that
# a register's own data pins count as well as its outputs.
proc cell_slack {inst_name kind} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells $inst_name]] {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

report_slack before

# Swaps, timed one at a time. The capturing register is tried one flavour
# faster and then slower, since the L flavour of SDFHx1 asks the longest hold
# at D (5.3 ps at FF, against 3.3 ps for R and SL), and SL also the shortest
# setup. Every cell that drives the path is tried one flavour slower.
# A swapped cell's nets are timed from estimates until the parasitics are
# read again, so they are read again at the start of every pass.
proc read_parasitics {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
    }
}

set swap_log {}
for {set pass 0} {$pass < 10} {incr pass} {
    if {$pass > 0} {
        read_parasitics
    }
    set work {}
    foreach path [hold_paths] {
        set endpoint [get_property $path endpoint]
        set capture ""
        if {![get_property $endpoint is_port]} {
            set capture [get_full_name [get_cells -of_objects $endpoint]]
        }
        lappend work [list [get_full_name $endpoint] $capture [path_drivers $path]]
    }
    set changed 0
    set tried [dict create]
    foreach item $work {
        lassign $item endpoint capture drivers
        set endpoint_pin [get_pins -quiet $endpoint]
        if {$endpoint_pin eq ""} {
            continue
        }
        set candidates {}
        if {$capture ne ""} {
            lappend candidates [list $capture 1] [list $capture -1]
        }
        foreach inst $drivers {
            lappend candidates [list $inst -1]
        }
        foreach candidate $candidates {
            lassign $candidate inst step
            if {[dict exists $tried $candidate]} {
                continue
            }
            dict set tried $candidate 1
            set master [get_property [get_cells $inst] ref_name]
            set target [flavour_step $master $step]
            if {$target eq ""} {
                continue
            }
            set hold_before [get_property $endpoint_pin slack_min]
            set cell_hold_before [cell_slack $inst min]
            replace_cell $inst $target
            if {[get_property $endpoint_pin slack_min] <= $hold_before
                    || [cell_slack $inst max] < $setup_margin
                    || [cell_slack $inst min] < min($cell_hold_before, $hold_margin)
                    || [output_slew $inst] > 0.8 * $slew_limit} {
                replace_cell $inst $master
                continue
            }
            lappend swap_log "hold $inst $master -> $target"
            incr changed
            break
        }
    }
    if {$changed == 0} {
        break
    }
}
foreach line $swap_log {
    puts "swap: $line"
}
utl::info FLW 944 "[llength $swap_log] threshold-voltage swaps for hold."

read_parasitics
report_slack "after swaps"

# A BUFx2 (R) with 20 ps of input slew and a 5.76 fF load gives at least 15.1 ps
# at FF with the early derate and costs at most 30.7 ps at SS with the late
# derate (design review, F1), so an endpoint takes a buffer only if it keeps
# the setup margin after that cost and gains the hold margin with one buffer.
set buffer_cell BUFx2_ASAP7_75t_R
set buffer_setup_cost 31.0
set buffer_hold_gain 15.0

# Endpoints still under the hold margin
set endpoints {}
set left {}
# Path ends go stale once another slack is read, so names and slacks are
# taken first.
set failing [lmap path [hold_paths] {list [get_full_name [get_property $path endpoint]] [get_property $path slack]}]
foreach item $failing {
    lassign $item name hold
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    set setup [get_property $pin slack_max]
    if {[get_property $pin is_port]} {
        lappend left [format "%s: hold %.1f ps, a port" $name $hold]
    } elseif {$setup - $buffer_setup_cost < $setup_margin} {
        lappend left [format "%s: hold %.1f ps, setup %.1f ps" $name $hold $setup]
    } elseif {$hold + $buffer_hold_gain < $hold_margin} {
        lappend left [format "%s: hold %.1f ps, more than one buffer short" $name $hold]
    } elseif {[lsearch -exact $endpoints $name] < 0} {
        lappend endpoints $name
        puts [format "endpoint: %s hold %.1f ps setup %.1f ps" $name $hold $setup]
    }
}
utl::info FLW 940 "[llength $endpoints] endpoints get a hold buffer, [llength $left] are left."
foreach line $left {
    utl::warn FLW 941 "Hold endpoint left: $line"
}

# With no endpoint to buffer, the swapped database is the result.
if {[llength $endpoints] == 0} {
    set handle [open $::env(PSC_ECO_DIR)/buffers.txt w]
    puts $handle 0
    close $handle
    write_db $::env(PSC_ECO_DIR)/swapped.odb
    write_sdc -no_timestamp $::env(PSC_ECO_DIR)/swapped.sdc
    exit
}

# Buffers
# insert_buffer adds a number to the name and may put the cell in the load's
# hierarchy, so the new cells are found against the cells from before.
remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
}
set fed_nets {}
set index 0
foreach name $endpoints {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 942 "Endpoint $name is not an instance pin of the database."
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set dbu [$block getDbUnitsPerMicron]
    set cell_name hold_eco_$index
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $cell_name -net_name hold_eco_net_$index
    if {[lsearch -exact $fed_nets [$net getName]] < 0} {
        lappend fed_nets [$net getName]
    }
    incr index
}

# Legalise the new cells only: every other cell is locked meanwhile.
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]]} {
        lappend new_cells [$inst getName]
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $new_cells] != [llength $endpoints]} {
    utl::error FLW 945 "[llength $endpoints] buffers asked for, [llength $new_cells] new cells found."
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The nets that fed the endpoints lose their wires, which still reach the
# endpoint pins.
foreach net_name $fed_nets {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 943 "[llength $new_cells] hold buffers placed, wires of [llength $fed_nets] nets taken off."

set handle [open $::env(PSC_ECO_DIR)/buffers.txt w]
puts $handle [llength $new_cells]
close $handle
write_db $::env(PSC_ECO_DIR)/2_repair.odb
write_sdc -no_timestamp $::env(PSC_ECO_DIR)/2_repair.sdc

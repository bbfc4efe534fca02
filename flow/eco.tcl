# psc timing ECO on the routed database
#
# The last setup and hold misses after detailed routing are mended by
# threshold-voltage swaps only. The R, L and SL flavours of an ASAP7 cell share
# one layout but for the implant, so a swap moves no pin and needs no new wire:
# the routed wires, the fill and the extracted parasitics all stand. Speed
# rises from R to L to SL.
#
# Setup: cells on a failing path are swapped one flavour faster, as long as the
# hold slack at their outputs keeps hold_guard. Slew: the driver of each pin
# over its slew limit is swapped one flavour faster (a faster flavour drives
# harder), under the same guard. Hold: cells on a failing path are swapped one
# flavour slower, as long as the setup slack at their outputs keeps setup_guard
# and their output slew stays under 80% of the limit. A miss that no swap mends
# is reported with its figure and left standing.

# The design is loaded as the flow's load_design does, but the constraints are
# read from the project's SDC against the routed tree rather than from the
# SDC that the flow wrote after the clock tree. The port budgets count from the
# register nearest the mean clock arrival, and the written SDC names the
# register that was nearest when the tree was built: on the first routed
# database that put the flow's fast-corner hold at a scan_in port 6.1 ps below
# sign-off's, which picks the register on the final wires (run first-pass).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Parasitics extracted from the routed wires, read for each corner.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
set ::clock_tree_built 1
source $::env(PSC_SDC)
set_propagated_clock [all_clocks]

set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_guard [expr {$hold_margin + 10}]
set setup_guard [expr {$setup_margin + 20}]
set max_passes 20

source $::env(FLOW_DIR)/cells.tcl

# Instances that drive a data pin on the path, endpoint side first. The
# capturing register is left out; the launching one is kept.
# With PSC_ECO_KEEP_PORT_PATHS set (the speed grade), the hold buffers and the
# registers of a path that starts or ends at a port keep their flavour: a
# faster hold buffer there gives back its setup gain to the hold repair.
proc path_drivers {path} {
    set keep_port_path [expr {[info exists ::env(PSC_ECO_KEEP_PORT_PATHS)]
        && ([get_property [get_property $path startpoint] is_port]
            || [get_property [get_property $path endpoint] is_port])}]
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set inst [get_full_name [get_cells -of_objects $pin]]
            if {$keep_port_path && ([string match hold* [lindex [split $inst /] end]]
                    || [llength [get_pins -quiet -of_objects [get_cells $inst] -filter "is_register_clock"]] > 0)} {
                continue
            }
            if {[lsearch -exact $names $inst] < 0} {
                lappend names $inst
            }
        }
    }
    return [lreverse $names]
}

# Pins over their slew limit at any corner, from the checker's own report.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc endpoint_name {path} {
    return [get_full_name [get_property $path endpoint]]
}

report_slack before
set swaps 0
set swap_log {}

# Swaps along failing paths, up to max_passes rounds. kind is max (setup) or
# min (hold); each cell on a path below margin moves one flavour by step, unless
# its outputs would break the guard. At most one cell a path changes a round.
proc swap_along_paths {kind margin step label} {
    global max_passes hold_guard setup_guard slew_limit swaps swap_log
    for {set pass 0} {$pass < $max_passes} {incr pass} {
        set paths [find_timing_paths -path_delay $kind -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
        if {[llength $paths] == 0} {
            return
        }
        # Paths go stale once a cell is swapped, so their cells are read first.
        set driver_lists [lmap path $paths {path_drivers $path}]
        set changed 0
        set done {}
        foreach drivers $driver_lists {
            foreach inst $drivers {
                if {[dict exists $done $inst]} {
                    break
                }
                set master [get_property [get_cells $inst] ref_name]
                set target [flavour_step $master $step]
                if {$target eq ""} {
                    continue
                }
                if {$kind eq "max" && [output_slack $inst min] < $hold_guard} {
                    continue
                }
                if {$kind eq "min" && ([output_slack $inst max] < $setup_guard
                        || [output_slew $inst] > 0.8 * $slew_limit)} {
                    continue
                }
                replace_cell $inst $target
                dict set done $inst 1
                lappend swap_log "$label $inst $master -> $target"
                incr swaps
                incr changed
                break
            }
        }
        if {$changed == 0} {
            return
        }
    }
}

# Setup
swap_along_paths max $setup_margin 1 setup

# Slew
for {set pass 0} {$pass < $max_passes} {incr pass} {
    set drivers {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        foreach driver_pin $driver {
            set inst [get_full_name [get_cells -of_objects $driver_pin]]
            if {[lsearch -exact $drivers $inst] < 0} {
                lappend drivers $inst
            }
        }
    }
    set changed 0
    foreach inst $drivers {
        set master [get_property [get_cells $inst] ref_name]
        set faster [flavour_step $master 1]
        if {$faster eq "" || [output_slack $inst min] < $hold_guard} {
            continue
        }
        replace_cell $inst $faster
        lappend swap_log "slew $inst $master -> $faster"
        incr swaps
        incr changed
    }
    if {$changed == 0} {
        break
    }
}

# Hold
# With PSC_ECO_HOLD_SWAPS at 0 (the speed grade) hold is left to flow/hold.tcl,
# which times each swap: a register swapped here for its outputs also moves its
# own setup time at D, which the guard does not see.
if {![info exists ::env(PSC_ECO_HOLD_SWAPS)] || $::env(PSC_ECO_HOLD_SWAPS)} {
    swap_along_paths min $hold_margin -1 hold
}

foreach line $swap_log {
    puts "swap: $line"
}
utl::info FLW 935 "$swaps threshold-voltage swaps."

# Misses that stand
# Timing is brought up from the parasitics again, since figures read after many
# swaps in one session have come out wrong.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
foreach name [slew_violators] {
    utl::warn FLW 937 "Slew miss left at $name."
}
foreach {kind margin} [list max $setup_margin min $hold_margin] {
    foreach path [find_timing_paths -path_delay $kind -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
        utl::warn FLW 936 [format "%s miss left at %s: %.1f ps" \
            [expr {$kind eq "max" ? "Setup" : "Hold"}] [endpoint_name $path] [get_property $path slack]]
    }
}
report_slack after

# Port net names
# flow/route_prep.tcl gives each port's net the port's name where it adds the
# scan port buffers; the written netlist relies on it, so a port on any other
# net stops the flow here.
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getName] ne [$bterm getName]} {
        utl::error FLW 939 "Port [$bterm getName] still meets net [[$bterm getNet] getName]."
    }
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

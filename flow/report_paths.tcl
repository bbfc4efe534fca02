# Worst setup paths of psc by class, on any database from placement on
#
# Usage, from the repository root:
#   REPORT_DB=build/psc/place.odb openroad -no_init -exit flow/report_paths.tcl
# Run it with the flow's variables loaded (build/flow/objects/asap7/psc/base/vars.sh).

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    # Clock wires as the flow estimates them, on M5
    set_wire_rc -clock -layer M5
    if {[info exists ::env(REPORT_GLOBAL_ROUTE)]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
unset -nocomplain ::env(PSC_SCAN_FREE)
# REPORT_SDC names the function-mode constraints (default constraints/func.sdc).
read_sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "constraints/func.sdc"}]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Path classes, the first match wins
set classes {
    sram_to_window   {*u_macro/*}                      {*u_window/*entry*}
    window_read      {*u_window/*pointer* *u_window/reference_*} {*u_lane*/frames* *u_lane_control/reference*}
    input_stream     {s_axis_*}                        {*}
    input_ready      {*}                               {s_axis_tready}
    output_stream    {m_axis_tready}                   {*}
    output_data      {*}                               {m_axis_*}
}

proc class_of {from to} {
    global classes
    foreach {name from_patterns to_patterns} $classes {
        set from_match 0
        foreach pattern $from_patterns {
            if {[string match $pattern $from]} { set from_match 1 }
        }
        set to_match 0
        foreach pattern $to_patterns {
            if {[string match $pattern $to]} { set to_match 1 }
        }
        if {$from_match && $to_match} {
            return $name
        }
    }
    return other
}

# Other paths are grouped by the unit of their endpoint.
proc unit_of {pin} {
    set levels [lrange [split $pin /] 0 end-1]
    if {[llength $levels] <= 2} {
        return [lindex $levels 0]
    }
    return [join [lrange $levels 0 1] /]
}

set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -corner slow]
set worst [dict create]
set failing [dict create]
foreach path $paths {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [class_of $from $to]
    if {$class eq "other"} {
        set class "other [unit_of $to]"
    }
    if {![dict exists $worst $class]} {
        dict set worst $class [list $slack $from $to $path]
    }
    if {$slack < 0} {
        dict incr failing $class
    }
}

puts [format "%-32s %9s %8s  %s" class "slack ps" failing "worst path"]
dict for {class entry} $worst {
    lassign $entry slack from to path
    set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
    puts [format "%-32s %9.1f %8d  %s -> %s" $class $slack $count $from $to]
}
puts "Failing endpoints are counted among the 5000 worst."

if {[info exists ::env(REPORT_DETAIL)]} {
    dict for {class entry} $worst {
        puts "\n=== $class"
        report_checks -path_delay max -to [lindex $entry 2] -fields {fanout cap slew}
    }
}

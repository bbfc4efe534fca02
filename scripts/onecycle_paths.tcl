# One-cycle path report for psc
#
# Usage, from the repository root, one corner a session:
#   CHECK_DB=build/psc/place.odb CHECK_CORNER=SS openroad -no_init -threads 4 -exit scripts/onecycle_paths.tcl
# CHECK_CORNER is SS, TT or FF; setup and hold are both reported at each. CHECK_SPEF names the corner's
# parasitics, else they are estimated from placement with clock wires on M5, as
# the flow does. CHECK_SDC lists the constraints that are timed (default
# constraints/func.sdc), and every file in constraints/ and its grade folders
# (constraints/fast/) is also scanned as text.
# The script exits 1 on a negative slack, a class endpoint without a
# single-cycle check, or an exception that covers either class. To see it fail:
#   CHECK_DB=build/psc/place.odb CHECK_CORNER=SS \
#   CHECK_SDC="constraints/func.sdc tests/cases/onecycle_exception.sdc" \
#   openroad -no_init -threads 4 -exit scripts/onecycle_paths.tcl

set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Corner
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
    error "CHECK_CORNER must be SS, TT or FF, not $corner"
}
set sdc_files {constraints/func.sdc}
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_files $::env(CHECK_SDC)
}

# Libraries
# The kit has two FF views of SIMPLE_RVT, and the platform reads the 211120 one.
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2*] *_250407.*]
if {[llength $libraries] != 15} {
    error "expected 15 $corner libraries, found [llength $libraries]"
}
source $platform/liberty_suppressions.tcl
foreach library $libraries {
    read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Design and parasitics
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics $::env(CHECK_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The tree is built once the clock port drives a buffer.
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}

# Constraints
unset -nocomplain ::env(PSC_SCAN_FREE)
foreach file $sdc_files {
    read_sdc $file
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Path classes
proc names {objects} {
    set found [dict create]
    foreach object $objects {
        dict set found [get_full_name $object] 1
    }
    return $found
}

set srams [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"]
set read_pins [get_pins -of_objects $srams -filter "direction == output"]
set entries [get_cells u_row_buffer/u_window/gen_*_slot*.entry*]
set pointers [get_cells {u_row_buffer/u_window/frame_pointer[* u_row_buffer/u_window/reference_left[*
    u_row_buffer/u_window/reference_center[* u_row_buffer/u_window/reference_right[*}]
set operands [get_cells {u_lane?/frames[* u_lane_control/reference[*}]
foreach {label objects} [list SRAMs $srams "window entries" $entries \
        "read pointers" $pointers "lane operands" $operands] {
    if {[llength $objects] == 0} {
        error "no $label found"
    }
}

# For each class: start and end objects, and name prefixes of the logic between
set classes [dict create \
    sram_to_window [dict create \
        start [names [concat $srams $read_pins]] \
        end [names $entries] \
        between {u_row_buffer/u_row_store/* u_row_buffer/u_window/* *read_data*}] \
    window_read [dict create \
        start [names $pointers] \
        end [names $operands] \
        between {u_row_buffer/u_window/* *step_frames* *step_reference*}]]
set clocks [dict keys [names [all_clocks]]]
set exceptions_by_class [dict create]

proc in_set {name members} {
    return [expr {[dict exists $members $name] || [dict exists $members [file dirname $name]]}]
}

proc between {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Exception commands and the options that take objects
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing}
set object_options {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}

# SDC text
# Variables set in a file are substituted into its exception lines, so that an
# exception on a saved collection is still seen.
set scanned [lsort -unique [concat [glob constraints/*.sdc constraints/*/*.sdc] $sdc_files]]
foreach file $scanned {
    set handle [open $file]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set values [dict create]
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim [regsub {(^|;)\s*#.*$} $line {}]]
        if {[regexp {^set\s+(\w+)\s+(.+)$} $line -> name value]} {
            dict set values $name $value
        }
        if {[lindex [split $line] 0] ni $exception_commands} {
            continue
        }
        dict for {name value} $values {
            set line [string map [list "\$$name" $value "\${$name}" $value] $line]
        }
        set hits {}
        if {[regexp {u_row_store|u_sram|u_macro|rd_out|fakeram|_slot} $line]} {
            lappend hits sram_to_window
        }
        if {[regexp {_pointer|reference_(left|center|right)|u_lane|step_} $line]} {
            lappend hits window_read
        }
        if {([string match *u_window* $line] && $hits eq "")
                || [regexp {get_clocks|all_clocks|all_registers|\{\s*\*|\s\*[/\s\]]} $line]} {
            set hits {sram_to_window window_read}
        }
        foreach class [lsort -unique $hits] {
            dict lappend exceptions_by_class $class "$file:$number (text)"
        }
    }
}

# Exceptions as the timer holds them
# The timer's own SDC names every object in full. Its exception commands are
# evaluated in a child interpreter whose get_* commands return tagged names.
set written [file normalize build/checks/onecycle/$corner.sdc]
file mkdir [file dirname $written]
write_sdc -no_timestamp $written
set reader [interp create -safe]
foreach kind {cells pins nets ports clocks lib_cells lib_pins} {
    $reader eval [list proc get_$kind {args} "lmap name \[lindex \$args end\] {list $kind \$name}"]
}
set recorded {}
proc record {command args} {
    global recorded
    lappend recorded [list $command $args]
}
foreach command $exception_commands {
    $reader alias $command record $command
}
set handle [open $written]
set pending ""
foreach line [split [read $handle] \n] {
    append pending $line \n
    if {![info complete $pending]} {
        continue
    }
    if {[regexp {^\s*(\w+)} $pending -> first] && $first in $exception_commands} {
        $reader eval $pending
    }
    set pending ""
}
close $handle
interp delete $reader

proc flatten {value} {
    if {[llength $value] == 2 && [lindex $value 0] in {cells pins nets ports clocks lib_cells lib_pins}} {
        return [list $value]
    }
    if {[llength $value] < 2 && [lindex $value 0] eq $value} {
        return {}
    }
    set objects {}
    foreach item $value {
        lappend objects {*}[flatten $item]
    }
    return $objects
}

proc matches {objects members patterns} {
    global clocks
    foreach object $objects {
        lassign $object kind name
        if {$kind eq "clocks" && $name in $clocks} {
            return 1
        }
        if {$kind in {cells pins nets} && ([in_set $name $members] || [between $name $patterns])} {
            return 1
        }
    }
    return 0
}

# Lib cells used in either class, for set_disable_timing on a cell type
set class_masters [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict for {class sets} $classes {
        if {[between $name [dict get $sets between]] || [in_set $name [dict get $sets end]]} {
            dict set class_masters $class [[$inst getMaster] getName] 1
        }
    }
}

set number 0
foreach entry $recorded {
    lassign $entry command arguments
    incr number
    set roles [dict create]
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $object_options} {
            incr index
            dict lappend roles [string map {-rise_ - -fall_ -} $word] [flatten [lindex $arguments $index]]
        } elseif {$word eq "-comment"} {
            incr index
        } elseif {![string match -* $word]} {
            lappend positional {*}[flatten $word]
        }
    }
    dict for {class sets} $classes {
        set start [dict get $sets start]
        set end [dict get $sets end]
        set inside [dict get $sets between]
        if {$command eq "set_disable_timing"} {
            set covers 0
            foreach object $positional {
                lassign $object kind name
                if {$kind eq "lib_cells" && [dict exists $class_masters $class [file tail $name]]} {
                    set covers 1
                }
            }
            if {[matches $positional [dict merge $start $end] $inside]} {
                set covers 1
            }
        } else {
            set covers [expr {[dict size $roles] > 0}]
            if {[dict exists $roles -from] && ![matches [concat {*}[dict get $roles -from]] $start {}]} {
                set covers 0
            }
            if {[dict exists $roles -to] && ![matches [concat {*}[dict get $roles -to]] $end {}]} {
                set covers 0
            }
            if {[dict exists $roles -through]} {
                foreach through [dict get $roles -through] {
                    if {![matches $through [dict merge $start $end] $inside]} {
                        set covers 0
                    }
                }
            }
        }
        if {$covers} {
            dict lappend exceptions_by_class $class "$command #$number (timer)"
        }
    }
}

# Worst path to every class endpoint
# Each endpoint must have a constrained path of its class with a single-cycle
# check. A false path or a disabled arc shows as a missing endpoint, a max or
# min delay as a path delay, and a multicycle path as a moved capture edge.
set period [get_property [lindex [all_clocks] 0] period]

proc path_edge {path_end} {
    sta::redirect_string_begin
    sta::report_path_ends [list $path_end]
    set report [sta::redirect_string_end]
    if {![regexp {data arrival time[ \t]*\n[ \t]*\n[ \t]*(\S+)[ \t]+\S+[ \t]+([^\n]*)} $report -> time description]} {
        error "no capture edge in the report of [get_full_name [get_property $path_end endpoint]]"
    }
    if {![string match "clock * edge)" [string trim $description]]} {
        return $description
    }
    return $time
}

# Path ends live only until the next search, so each class is searched where it is read.
dict set classes sram_to_window query [list -through $read_pins -to $entries]
dict set classes window_read query [list -from $pointers -to $operands]

puts "Database $::env(CHECK_DB), corner $corner, parasitics $parasitics, clock [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts "Timed: $sdc_files"
puts [format "%-16s %-6s %-6s %9s %9s  %s" class corner check endpoints "slack ps" "worst endpoint"]
foreach {check delay_type} {setup max hold min} {
    set expected_edge [expr {$check eq "setup" ? $period : 0.0}]
    dict for {class sets} $classes {
        set paths [find_timing_paths {*}[dict get $sets query] -path_delay $delay_type \
            -group_path_count 1000000 -endpoint_path_count 1]
        set worst ""
        set moved 0
        set delays 0
        foreach path_end $paths {
            set edge [path_edge $path_end]
            if {[$path_end is_path_delay]} {
                incr delays
            } elseif {![string is double -strict $edge] || abs($edge - $expected_edge) > 0.01} {
                incr moved
            }
            if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
                set worst $path_end
            }
        }
        set expected [dict size [dict get $sets end]]
        if {$worst eq ""} {
            puts [format "%-16s %-6s %-6s %9d %9s  %s" $class $corner $check 0 - -]
            fail "$class: no constrained path at $corner"
            continue
        }
        set slack [get_property $worst slack]
        puts [format "%-16s %-6s %-6s %9d %9.1f  %s" $class $corner $check [llength $paths] $slack \
            [get_full_name [get_property $worst endpoint]]]
        if {$slack < 0} {
            fail "$class: negative $check slack at $corner"
        }
        if {[llength $paths] != $expected} {
            fail "$class: [expr {$expected - [llength $paths]}] of $expected endpoints have no constrained path"
        }
        if {$delays > 0} {
            fail "$class: $delays endpoints are timed against a max or min delay"
        }
        if {$moved > 0} {
            fail "$class: $moved endpoints are captured on another edge than a single-cycle $check"
        }
        if {[dict exists $exceptions_by_class $class]} {
            fail "$class: exceptions [join [dict get $exceptions_by_class $class] {, }]"
        }
    }
}

if {$failures > 0} {
    puts "ONECYCLE FAIL ($failures)"
    exit 1
}
puts "ONECYCLE PASS"

# Hand-off views of psc read back against the final database
#
# Usage, from the repository root (make compare-views runs every session):
#   COMPARE_PART=abstract openroad -no_init -threads 2 -exit scripts/compare_views.tcl
#   COMPARE_PART=constraints COMPARE_MODE=func openroad ... scripts/compare_views.tcl
#   COMPARE_PART=timing COMPARE_MODE=func COMPARE_CORNER=SS openroad ... scripts/compare_views.tcl
# COMPARE_DB names the final database (default build/psc/final.odb),
# COMPARE_VIEWS the view folder (default build/views), COMPARE_LEF the
# abstract (default psc.lef there) and COMPARE_PERIOD_NS the function-mode
# clock period (default 0.941). Each session prints a table and ends with
# one COMPARE PASS or COMPARE FAIL line, and exits 1 on a failure.
#
# The abstract is held to the frozen outline, to the pin sides and layers of
# the floorplan and to the database's own pins, and every Liberty view must
# read and carry the abstract's signal pins. The hand-off SDC of each mode must
# read on the database alone and leave no endpoint unconstrained, and the
# function mode's clock must have the grade's period. Each Liberty
# view's setup, hold and clock-to-output arcs at the stream, reset and scan
# ports, and its clock tree, must match the block's own nominal timing at that
# corner within 1 ps or 0.5%, whichever is larger. The view's clock-to-output
# tables take the port wire as a lumped load, which reads up to 1.5 ps faster
# than the routed wire on the first-pass database.
#
# To see it fail on an abstract with s_axis_tdata[0] moved one pin pitch up:
#   make compare-views COMPARE_SESSIONS=abstract LEF=tests/cases/psc_pin_moved.lef

set part $::env(COMPARE_PART)
set database build/psc/final.odb
if {[info exists ::env(COMPARE_DB)]} {
    set database $::env(COMPARE_DB)
}
set view_dir build/views
if {[info exists ::env(COMPARE_VIEWS)]} {
    set view_dir $::env(COMPARE_VIEWS)
}
set lef_file $view_dir/psc.lef
if {[info exists ::env(COMPARE_LEF)] && $::env(COMPARE_LEF) ne ""} {
    set lef_file $::env(COMPARE_LEF)
}
source flow/libraries.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set failures 0
proc verdict {name ok text} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-34s %-4s %s" $name [expr {$ok ? "ok" : "FAIL"}] $text]
}

# Count of names, with the first few
proc some {names} {
    if {[llength $names] == 0} {
        return 0
    }
    set text "[llength $names] ([join [lrange $names 0 3] {, }]"
    return [expr {[llength $names] > 4 ? "$text, ...)" : "$text)"}]
}

proc finish {label} {
    global failures
    if {$failures > 0} {
        puts "COMPARE FAIL $label: $failures disagreements"
        exit 1
    }
    puts "COMPARE PASS $label"
    exit 0
}

# Frozen outline and pin plan
set die_width 139.05
set die_height 222.48
set pin_pitch 0.576
proc expected_side {name} {
    switch -glob $name {
        s_axis_* { return {west M4} }
        m_axis_* { return {east M4} }
        VDD - VSS { return {all M9} }
        default { return {north M5} }
    }
}

# Boxes of a pin as {layer xmin ymin xmax ymax} in um, sorted
proc um {value} {
    set per_um [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [format %.3f [expr {double($value) / $per_um}]]
}
proc pin_boxes {pins} {
    set boxes {}
    foreach pin $pins {
        if {[catch {$pin getBoxes} shapes]} {
            set shapes [$pin getGeometry]
        }
        foreach box $shapes {
            lappend boxes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return [lsort $boxes]
}

if {$part eq "abstract"} {
    read_db $database
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    puts "Abstract $lef_file against $database"
    read_lef $lef_file
    set master ""
    foreach library [[ord::get_db] getLibs] {
        set found [$library findMaster psc]
        if {$found ne "NULL"} {
            set master $found
        }
    }
    if {$master eq ""} {
        verdict macro 0 "no MACRO psc in $lef_file"
        finish abstract
    }

    # Outline
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    verdict size [expr {$width == $die_width && $height == $die_height}] \
        "$width x $height um, frozen outline $die_width x $die_height"
    verdict "size against database" [expr {$width == [um [$die dx]] && $height == [um [$die dy]]}] \
        "database die [um [$die dx]] x [um [$die dy]] um"
    verdict class [expr {[$master getType] eq "BLOCK"}] [$master getType]

    # Pin names and directions
    set lef_pins [dict create]
    foreach mterm [$master getMTerms] {
        dict set lef_pins [$mterm getName] $mterm
    }
    set database_pins [dict create]
    foreach bterm [$block getBTerms] {
        dict set database_pins [$bterm getName] $bterm
    }
    set missing [lmap name [dict keys $database_pins] { if {[dict exists $lef_pins $name]} continue; set name }]
    set extra [lmap name [dict keys $lef_pins] { if {[dict exists $database_pins $name]} continue; set name }]
    verdict "pin names" [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
        "[dict size $lef_pins] pins, [some $missing] missing, [some $extra] extra"
    set wrong {}
    dict for {name mterm} $lef_pins {
        if {![dict exists $database_pins $name]} continue
        set bterm [dict get $database_pins $name]
        if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
            lappend wrong $name
        }
    }
    verdict "pin directions and use" [expr {[llength $wrong] == 0}] "[some $wrong] differ"

    # Sides, layers and shapes
    set counts [dict create west 0 east 0 north 0 all 0]
    set off_plan {}
    set moved {}
    dict for {name mterm} $lef_pins {
        lassign [expected_side $name] side layer
        set boxes [pin_boxes [$mterm getMPins]]
        dict incr counts $side
        foreach box $boxes {
            lassign $box box_layer left bottom right top
            set on_side [switch $side {
                west { expr {$left == 0} }
                east { expr {$right == $die_width} }
                north { expr {$top == $die_height} }
                all { expr {$bottom >= 0 && $top <= $die_height} }
            }]
            if {$box_layer ne $layer || !$on_side || [llength $boxes] == 0} {
                lappend off_plan $name
            }
        }
        if {[dict exists $database_pins $name]} {
            set bterm [dict get $database_pins $name]
            if {$boxes ne [pin_boxes [$bterm getBPins]]} {
                lappend moved $name
            }
        }
    }
    verdict "pin sides and layers" [expr {[llength $off_plan] == 0}] \
        "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north] signal pins, [some $off_plan] off the plan"
    verdict "pin shapes against database" [expr {[llength $moved] == 0}] "[some $moved] differ"

    # Stream pins are centred on the core's middle, one pitch apart.
    set middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
    foreach side {west east} {
        set centres {}
        dict for {name mterm} $lef_pins {
            if {[lindex [expected_side $name] 0] ne $side} continue
            foreach box [pin_boxes [$mterm getMPins]] {
                lappend centres [expr {([lindex $box 2] + [lindex $box 4]) / 2.0}]
            }
        }
        set centres [lsort -real $centres]
        set mean [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
        set gaps {}
        foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
            lappend gaps [format %.3f [expr {$high - $low}]]
        }
        set gaps [lsort -unique $gaps]
        verdict "$side pins centred" [expr {abs($mean - $middle) <= $pin_pitch && $gaps eq [format %.3f $pin_pitch]}] \
            [format "mean %.3f um, core middle %.3f um, pitches %s um" $mean $middle $gaps]
    }

    # Supply pins
    foreach name {VDD VSS} {
        set boxes [pin_boxes [[dict get $lef_pins $name] getMPins]]
        set widths [lsort -unique [lmap box $boxes { format %.3f [expr {[lindex $box 3] - [lindex $box 1]}] }]]
        set lefts [lsort -real [lmap box $boxes { lindex $box 1 }]]
        verdict "$name straps" [expr {[llength $boxes] > 0}] \
            "[llength $boxes] on [lsort -unique [lmap box $boxes { lindex $box 0 }]], [join $widths ,] um wide, at x = [join $lefts {, }] um"
    }

    # Obstructions
    # Every routing layer of the block must be covered over the core, and
    # nothing above M9.
    set covered {}
    set partial {}
    set layers [dict create]
    foreach obstruction [$master getObstructions] {
        dict lappend layers [[$obstruction getTechLayer] getName] $obstruction
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        set whole 0
        if {[dict exists $layers $layer]} {
            foreach box [dict get $layers $layer] {
                if {[$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
                    set whole 1
                }
            }
        }
        if {$whole} {
            lappend covered $layer
        } else {
            lappend partial $layer
        }
    }
    verdict obstructions [expr {[llength $partial] == 0 && ![dict exists $layers Pad]}] \
        "core covered on [join $covered {, }], not on [some $partial], obstructed layers [join [dict keys $layers] {, }]"

    # Liberty views
    set signal_pins [dict create]
    dict for {name mterm} $lef_pins {
        if {[$mterm getSigType] eq "SIGNAL"} {
            dict set signal_pins $name [string tolower [$mterm getIoType]]
        }
    }
    foreach file [lsort [glob -nocomplain $view_dir/psc_*_*.lib]] {
        set name [file rootname [file tail $file]]
        if {[catch {read_liberty $file} message]} {
            verdict "$name.lib reads" 0 $message
            continue
        }
        set liberty_pins [dict create]
        foreach pin [get_lib_pins $name/psc/*] {
            if {[$pin is_bus]} continue
            set direction [get_property $pin direction]
            if {$direction in {input output inout}} {
                dict set liberty_pins [get_name $pin] $direction
            }
        }
        set differ [lmap name_direction [lsort [dict keys $signal_pins]] {
            if {[dict exists $liberty_pins $name_direction] && [dict get $liberty_pins $name_direction] eq [dict get $signal_pins $name_direction]} continue
            set name_direction
        }]
        set extra [lmap pin [dict keys $liberty_pins] { if {[dict exists $signal_pins $pin]} continue; set pin }]
        verdict "$name.lib pins" [expr {[llength $differ] == 0 && [llength $extra] == 0}] \
            "[dict size $liberty_pins] signal pins, [some $differ] missing or turned, [some $extra] extra"
    }
    if {[llength [glob -nocomplain $view_dir/psc_*_*.lib]] != 6} {
        verdict "Liberty views" 0 "[llength [glob -nocomplain $view_dir/psc_*_*.lib]] found, expected 6"
    }
    finish abstract
}

set mode $::env(COMPARE_MODE)
set sdc_file $view_dir/psc_$mode.sdc
set work_dir $view_dir/compare
file mkdir $work_dir

# Hand-off constraints alone
if {$part eq "constraints"} {
    foreach library [psc_libraries TT $view_dir/libraries] {
        read_liberty $library
    }
    read_db $database
    puts "Constraints $sdc_file on $database, TT, no parasitics"
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle
    set outside [regexp -all -line {^\s*(source|read_sdc|include)\s} $text]
    verdict "no file sourced" [expr {$outside == 0}] "$outside lines read another file"
    if {[catch {read_sdc $sdc_file} message]} {
        verdict "reads alone" 0 $message
        finish "constraints $mode"
    }
    verdict "reads alone" 1 "[llength [all_clocks]] clock, [regexp -all -line {^set_(input|output)_delay} $text] port delays"
    if {$mode eq "func"} {
        set expected_ps 941.0
        if {[info exists ::env(COMPARE_PERIOD_NS)] && $::env(COMPARE_PERIOD_NS) ne ""} {
            set expected_ps [expr {1000.0 * $::env(COMPARE_PERIOD_NS)}]
        }
        set period [get_property [get_clocks clk] period]
        verdict "clock period" [expr {abs($period - $expected_ps) < 0.5}] \
            [format "%.1f ps, expected %.1f ps" $period $expected_ps]
    }
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -no_clock
    set report [string trim [sta::redirect_string_end]]
    verdict "every endpoint constrained" [expr {$report eq ""}] [expr {$report eq "" ? "check_setup clean" : [lindex [split $report \n] 0]}]
    finish "constraints $mode"
}

# Liberty view of one mode and corner against the block's own timing
set corner $::env(COMPARE_CORNER)
set liberty_file $view_dir/psc_${mode}_$corner.lib
set spef $view_dir/psc.spef

# Liberty arcs by pin: setup and hold as {rise fall}, clock to output and the
# clock tree as tables {kind {index values}}.
proc read_view {file} {
    set arcs [dict create]
    set pin ""
    set type ""
    set table ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {$type eq "" && [regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
            dict set arcs $pin capacitance $capacitance
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> table]} {
            set index {}
        } elseif {$table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> values]} {
            set index [split [string map {" " ""} $values] ,]
        } elseif {$table ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
            dict set arcs $pin $type $table [list $index [split [string map {" " ""} $values] ,]]
            set table ""
        }
    }
    close $handle
    return $arcs
}

# A table at one load, linear between its points
proc at_load {table load} {
    lassign $table index values
    if {[llength $index] == 0} {
        return [lindex $values 0]
    }
    set at 0
    while {$at < [llength $index] - 2 && $load > [lindex $index $at+1]} {
        incr at
    }
    set x0 [lindex $index $at]
    set x1 [lindex $index $at+1]
    set y0 [lindex $values $at]
    set y1 [lindex $values $at+1]
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

proc worst_path {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    return [lindex $ends 0]
}

foreach library [psc_libraries $corner $view_dir/libraries] {
    read_liberty $library
}
read_db $database

# The view is written without driving cells, and its arcs are nominal, so the
# block is timed here the same way: the hand-off constraints without port
# delays and driving cells, no derate and no clock uncertainty. The arcs are
# then measured from the clock port's edge. The SPEF comes after the loads,
# which a reduced net read earlier would not see.
set handle [open $sdc_file]
set text [read $handle]
close $handle
set loads [dict create]
set kept {}
foreach line [split $text \n] {
    if {[regexp {^set_(input_delay|output_delay|driving_cell)\s} $line]} continue
    if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
        dict set loads $port $load
    }
    lappend kept $line
}
set core_sdc $work_dir/psc_${mode}_core.sdc
set handle [open $core_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $core_sdc
read_spef $spef
unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk]
set data_inputs [get_ports {s_axis_t* m_axis_tready rst_n scan_en scan_in*}]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set period [get_property [get_clocks clk] period]
set view [read_view $liberty_file]
puts "View $liberty_file against $database with $spef, $corner, $mode mode, nominal"

# Arcs at the stream, reset and scan ports, by port group
set rows [dict create]
set mismatches {}
proc compare {group arc port edge view_value block_value} {
    upvar rows rows mismatches mismatches
    if {$view_value eq "" && $block_value eq ""} {
        return
    }
    if {$view_value eq "" || $block_value eq ""} {
        lappend mismatches [format "%s %s %s: view %s, block %s" $port $arc $edge \
            [expr {$view_value eq "" ? "no arc" : [format %.2f $view_value]}] \
            [expr {$block_value eq "" ? "no path" : [format %.2f $block_value]}]]
        dict lappend rows [list $group $arc] [list "" "" 1e9]
        return
    }
    set difference [expr {$view_value - $block_value}]
    set tolerance [expr {max(1.0, 0.005 * abs($block_value))}]
    if {abs($difference) > $tolerance} {
        lappend mismatches [format "%s %s %s: view %.2f, block %.2f, difference %+.2f ps" \
            $port $arc $edge $view_value $block_value $difference]
    }
    dict lappend rows [list $group $arc] [list $view_value $block_value $difference $tolerance]
}

foreach port [get_ports {s_axis_* m_axis_* rst_n scan_*}] {
    set name [get_full_name $port]
    set group [regsub {\[\d+\]$} $name ""]
    set direction [get_property $port direction]
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            # A path end lives only until the next search.
            set block_setup ""
            set path [worst_path -${edge}_from $port -path_delay max]
            if {$path ne ""} {
                set block_setup [expr {$period - [sta::time_sta_ui [$path slack]]}]
            }
            set block_hold ""
            set path [worst_path -${edge}_from $port -path_delay min]
            if {$path ne ""} {
                set block_hold [expr {-[sta::time_sta_ui [$path slack]]}]
            }
            set table ${edge}_constraint
            set view_setup ""
            set view_hold ""
            if {[dict exists $view $name setup_rising $table]} {
                set view_setup [at_load [dict get $view $name setup_rising $table] 0]
            }
            if {[dict exists $view $name hold_rising $table]} {
                set view_hold [at_load [dict get $view $name hold_rising $table] 0]
            }
            compare $group setup $name $edge $view_setup $block_setup
            compare $group hold $name $edge $view_hold $block_hold
        } else {
            set path [worst_path -${edge}_to $port -path_delay max]
            set block_delay [expr {$path eq "" ? "" : [sta::time_sta_ui [$path data_arrival_time]]}]
            set view_delay ""
            # A top adds the output pin's own capacitance, the port wire inside
            # the block, to the load it looks the arc up at.
            set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0.0}]
            if {[dict exists $view $name capacitance]} {
                set load [expr {$load + [dict get $view $name capacitance]}]
            }
            if {[dict exists $view $name rising_edge cell_$edge]} {
                set view_delay [at_load [dict get $view $name rising_edge cell_$edge] $load]
            }
            compare $group "clock to output" $name $edge $view_delay $block_delay
        }
    }
}

# Clock tree at the register clock pins
foreach {kind side} {min_clock_tree_path min max_clock_tree_path max} {
    foreach edge {rise fall} {
        set arrivals [lmap pin [all_registers -clock_pins] { get_property $pin arrival_${side}_$edge }]
        set edge_time [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
        set block_value [expr {[tcl::mathfunc::$side {*}$arrivals] - $edge_time}]
        set view_value ""
        if {[dict exists $view clk $kind cell_$edge]} {
            set view_value [at_load [dict get $view clk $kind cell_$edge] 0]
        }
        compare clk $kind clk $edge $view_value $block_value
    }
}

# Report
puts [format "%-14s %-18s %5s  %-19s %-19s %9s" group arc edges "view (ps)" "block (ps)" "worst diff"]
foreach key [lsort [dict keys $rows]] {
    lassign $key group arc
    set entries [dict get $rows $key]
    set view_values [lmap entry $entries { lindex $entry 0 }]
    set block_values [lmap entry $entries { lindex $entry 1 }]
    set differences [lmap entry $entries { lindex $entry 2 }]
    set worst [lindex [lsort -real -decreasing [lmap value $differences { expr {abs($value)} }]] 0]
    set view_range [expr {"" in $view_values ? "missing" :
        [format "%.1f to %.1f" [tcl::mathfunc::min {*}$view_values] [tcl::mathfunc::max {*}$view_values]]}]
    set block_range [expr {"" in $block_values ? "missing" :
        [format "%.1f to %.1f" [tcl::mathfunc::min {*}$block_values] [tcl::mathfunc::max {*}$block_values]]}]
    if {$worst >= 1e9} {
        set worst missing
    } else {
        set worst [format %.2f $worst]
    }
    puts [format "%-14s %-18s %5d  %-19s %-19s %9s" $group $arc [llength $entries] $view_range $block_range $worst]
}
foreach mismatch [lrange $mismatches 0 19] {
    puts "  $mismatch"
}
if {[llength $mismatches] > 20} {
    puts "  and [expr {[llength $mismatches] - 20}] more"
}
if {[dict size $rows] == 0} {
    verdict arcs 0 "no arc compared"
} else {
    verdict arcs [expr {[llength $mismatches] == 0}] "[llength $mismatches] beyond 1 ps or 0.5%"
}
finish "timing $mode $corner"

# Figures of the integration notes, from the final database and the sign-off reports
#
# Usage, from the repository root, one corner a session (make integration-figures
# runs SS, TT and FF):
#   FIGURES_CORNER=SS openroad -no_init -threads 2 -exit scripts/integration_figures.tcl
# FIGURES_DB names the final database (default build/psc/final.odb),
# FIGURES_SPEF its parasitics (default build/views/psc.spef), FIGURES_VIEWS the
# view folder with the Liberty views and the abstract (default build/views),
# FIGURES_SDC the function-mode constraints (default constraints/func.sdc) and
# FIGURES_SIGNOFF the sign-off command's report folder (default
# build/signoff/psc). The SS session also prints the figures that do not
# depend on the corner. A figure whose source is missing stops the session
# with an error.

set corner $::env(FIGURES_CORNER)
set database build/psc/final.odb
set spef build/views/psc.spef
set view_dir build/views
set signoff_dir build/signoff/psc
set sdc_file constraints/func.sdc
foreach {name variable} {FIGURES_DB database FIGURES_SPEF spef FIGURES_VIEWS view_dir FIGURES_SDC sdc_file
        FIGURES_SIGNOFF signoff_dir} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable $::env($name)
    }
}
source flow/libraries.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
package require json

set handle [open $signoff_dir/report.json]
set report [json::json2dict [read $handle]]
close $handle
set figures [dict get $report figures]
set digest [lindex [exec sha256sum $database] 0]
if {![dict exists $report inputs $database] || [dict get $report inputs $database] ne $digest} {
    error "$signoff_dir/report.json was not made on $database (sha256 [string range $digest 0 15])"
}

proc ps {nanoseconds} {
    return [format %.1f [expr {$nanoseconds * 1e3}]]
}

# Design as signed off, one corner
# The SPEF is read again after the constraints, which set the loads that the
# first reading's reduced nets do not see.
foreach library [psc_libraries $corner $view_dir/libraries] {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]
read_spef $spef
set ::clock_tree_built 1
unset -nocomplain ::env(PSC_SCAN_FREE)
read_sdc $sdc_file
read_spef $spef
puts "Figures of $database with $spef at $corner, function mode, sign-off reports of $signoff_dir"
puts "sign-off verdict [dict get $report verdict] on $database (sha256 [string range $digest 0 15])"
puts ""

# Clock insertion
# As signed off, a BUFx2 drives the clock pin and each register's arrival is
# taken midway between its early and late edge. The views give the insertion
# from the pin itself, nominal.
proc insertion {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set flop_pins {}
set sram_pins {}
set register_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    dict lappend register_clocks [get_full_name $cell] $pin
    if {[get_property $cell ref_name] eq "fakeram_256x64"} {
        lappend sram_pins $pin
    } else {
        lappend flop_pins $pin
    }
}
set flop_times [lmap pin $flop_pins { insertion $pin }]
set sram_times [lmap pin $sram_pins { insertion $pin }]
set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
puts "Clock insertion at $corner (ps)"
puts [format "  %-10s %6s %8s %8s %8s" sinks pins min mean max]
foreach {name times} [list flops $flop_times SRAMs $sram_times] {
    puts [format "  %-10s %6d %8.1f %8.1f %8.1f" $name [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
puts "  sign-off mean arrival [ps [dict get $figures clock_arrival_clk_func_${corner}_ns]] ps, skew [ps [dict get $figures clock_skew_ns]] ps"
set root_times [lmap pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] { insertion $pin }]
puts [format "  the driver and the pin's net take %.1f ps to the first buffer" [tcl::mathfunc::max {*}$root_times]]
set liberty_file $view_dir/psc_func_$corner.lib
set handle [open $liberty_file]
set liberty [read $handle]
close $handle
foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $liberty -> value]} {
        error "no $kind in $liberty_file"
    }
    puts [format "  %s in the view %.1f ps" $kind $value]
}
puts ""

# Port classes
set classes [list \
    "s_axis inputs" input {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast} \
    "s_axis_tready" output {s_axis_tready} \
    "m_axis outputs" output {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast} \
    "m_axis_tready" input {m_axis_tready} \
    "rst_n" input {rst_n} \
    "scan_en, scan_in" input {scan_en scan_in[*]} \
    "scan_out" output {scan_out[*]}]

# Registers on port paths, and the margins the block leaves at each class
puts "Port registers and margins at $corner (ps)"
puts [format "  %-18s %9s %12s %12s %10s %10s" class registers "spread" "off mean" "setup" "hold"]
foreach {class direction names} $classes {
    set ports [get_ports $names]
    if {$direction eq "input"} {
        set registers [get_fanout -from $ports -endpoints_only -flat -only_cells]
        set from_to -from
    } else {
        set registers [get_fanin -to $ports -startpoints_only -flat -only_cells]
        set from_to -to
    }
    set times {}
    set count 0
    foreach cell $registers {
        set name [get_full_name $cell]
        if {![dict exists $register_clocks $name]} continue
        incr count
        foreach pin [dict get $register_clocks $name] {
            lappend times [insertion $pin]
        }
    }
    set spread "none"
    set off "none"
    if {[llength $times] > 0} {
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set spread [format %.1f [expr {$high - $low}]]
        set off [format %.1f [expr {max($high - $mean, $mean - $low)}]]
    }
    set margins {}
    foreach side {max min} {
        set path [lindex [find_timing_paths $from_to $ports -path_delay $side -group_path_count 1] 0]
        lappend margins [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
    }
    puts [format "  %-18s %9d %12s %12s %10s %10s" $class $count $spread $off {*}$margins]
}
puts ""

# Pin capacitance by port group, from the Liberty view
puts "Pin capacitance in psc_func_$corner.lib (fF)"
puts [format "  %-14s %4s %7s    %7s" group bits min max]
set capacitances [dict create]
foreach {match name value} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : \w+;\s*(?:clock : true;\s*)?capacitance : ([0-9.]+);} $liberty] {
    dict lappend capacitances [regsub {\[\d+\]$} $name ""] $value
}
foreach group [lsort [dict keys $capacitances]] {
    set values [dict get $capacitances $group]
    set loaded [lsearch -all -inline -not -exact $values 0.0000]
    set unloaded [expr {[llength $values] - [llength $loaded]}]
    if {[llength $loaded] == 0} {
        set loaded {0.0}
    }
    puts [format "  %-14s %4d %7.3f to %7.3f%s" $group [llength $values] [tcl::mathfunc::min {*}$loaded] \
        [tcl::mathfunc::max {*}$loaded] [expr {$unloaded ? ", $unloaded bits at 0" : ""}]]
}
puts ""

# Leakage
# With no activity given, report_power's leakage column holds at any activity.
sta::redirect_string_begin
report_power -digits 6
set power_report [sta::redirect_string_end]
set leakage [dict create]
foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+\\S+" $power_report -> watts]} {
        error "no $group row in report_power"
    }
    dict set leakage $group $watts
}
puts [format "Leakage at %s: %.3f mW in total, %.3f mW in the SRAMs, %.3f mW in the standard cells" $corner \
    [expr {[dict get $leakage Total] * 1e3}] [expr {[dict get $leakage Macro] * 1e3}] \
    [expr {([dict get $leakage Total] - [dict get $leakage Macro]) * 1e3}]]
puts ""

if {$corner ne "SS"} {
    exit
}

# Power on the sixteen-frame run, from sign-off
# The instance report holds the Liberty power of every cell and SRAM. The
# total adds the configuration's own power for each SRAM on top.
puts "Sign-off power at TT on the sixteen-frame run (mW)"
foreach name {power internal_power switching_power leakage_power clock_power sequential_power combinational_power macro_power} {
    puts [format "  %-22s %8.2f" $name [dict get $figures ${name}_mw]]
}
puts [format "  workload %.1f ns, %.1f nJ" [dict get $figures workload_ns] [dict get $figures workload_energy_nj]]
set sums [dict create cells {0 0} SRAMs {0 0}]
set handle [open $signoff_dir/power/instances.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] instance cell internal switching leakage total
    set kind [expr {$cell eq "fakeram_256x64" ? "SRAMs" : "cells"}]
    lassign [dict get $sums $kind] dynamic static
    dict set sums $kind [list [expr {$dynamic + $internal + $switching}] [expr {$static + $leakage}]]
}
close $handle
set liberty_total 0.0
dict for {kind values} $sums {
    lassign $values dynamic static
    set liberty_total [expr {$liberty_total + $dynamic + $static}]
    puts [format "  %-6s by Liberty: %.2f dynamic, %.3f leakage" $kind [expr {$dynamic * 1e3}] [expr {$static * 1e3}]]
}
puts [format "  added by the configuration for the SRAMs: %.2f" [expr {[dict get $figures power_mw] - $liberty_total * 1e3}]]
puts ""

# Supply pins
puts "Supply pins"
set per_um [expr {double([$block getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
    set boxes {}
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] / $per_um}] [expr {[$box xMax] / $per_um}] \
                [expr {[$box yMin] / $per_um}] [expr {[$box yMax] / $per_um}]]
        }
    }
    set boxes [lsort -real -index 1 $boxes]
    set lefts [lmap box $boxes { format %.2f [lindex $box 1] }]
    set pitches [lsort -unique [lmap low [lrange $lefts 0 end-1] high [lrange $lefts 1 end] { format %.2f [expr {$high - $low}] }]]
    lassign [lindex $boxes 0] layer left right bottom top
    puts [format "  %s: %d straps on %s, %.2f um wide at a pitch of %s um, left edges at x = %s um, y = %.3f to %.3f um" \
        $name [llength $boxes] [lsort -unique [lmap box $boxes { lindex $box 0 }]] [expr {$right - $left}] [join $pitches ,] \
        [join $lefts {, }] $bottom $top]
}

# Obstructions of the abstract
set handle [open $view_dir/psc.lef]
set lef [read $handle]
close $handle
set obstruction [string range $lef [string first "  OBS" $lef] end]
set layers {}
foreach {match layer left bottom right top} [regexp -all -inline {LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $obstruction] {
    lappend layers "$layer ($left $bottom to $right $top)"
}
puts "  abstract obstructions: [join $layers {, }]"
puts ""

# Scan chains
# The next stage of a chain is the scan input or port that a net reaches over
# buffers and inverters. SDFHx1 has QN only, so every flop inverts too.
proc next_stage {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverters
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend found [list flop [$iterm getInst] $inverters]
            } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                lappend queue [list [[[$iterm getInst] findITerm Y] getNet] $inverters]
            } elseif {[string match INV* [$master getName]]} {
                lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {$inverters + 1}]]
            }
        }
    }
    return $found
}

puts "Scan chains (function of the final netlist)"
puts [format "  %-12s %-12s %6s %10s %11s %9s" input output flops inverters inversions "scan_out"]
set masters [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set inverters 0
    while {1} {
        set stages [next_stage $net]
        if {[llength $stages] != 1} {
            error "chain $chain: [llength $stages] next stages after $flops flops, on net [$net getName]"
        }
        lassign [lindex $stages 0] kind object added
        incr inverters $added
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr flops
        dict incr masters [[$object getMaster] getName]
        set net [[$object findITerm QN] getNet]
    }
    set inversions [expr {$flops + $inverters}]
    puts [format "  %-12s %-12s %6d %10d %11d %9s" "scan_in\[$chain\]" $end $flops $inverters $inversions \
        [expr {$inversions % 2 ? "inverted" : "true"}]]
}
puts "  scan flops by master: [join [lmap {name count} $masters { list $name $count }] {, }]"
puts ""

# Estimates
puts "Estimates"
foreach check {slack drc power} {
    foreach note [dict get $report checks $check notes] {
        puts "  $check: $note"
    }
}

# Clock insertion at the flops and SRAMs of psc
#
# Usage, from the repository root, one corner a session:
#   CHECK_DB=build/psc/cts.odb CHECK_CORNER=SS openroad -no_init -threads 4 -exit scripts/clock_report.tcl
# CHECK_CORNER is SS or FF. CHECK_SPEF names the corner's parasitics, else they
# are estimated from placement with clock wires on M5, as the flow does.
# CHECK_SDC names the constraints (default constraints/func.sdc), and CHECK_DEF
# reads a placed DEF instead of a database. The script exits 1 without a built
# tree or when the SRAMs' mean insertion is more than 25 ps from the flops'.
# To see it fail on a small tree whose SRAM branch is four buffers longer:
#   CHECK_DEF=tests/cases/clock_late_sram.def CHECK_SDC=tests/cases/clock_late_sram.sdc \
#   CHECK_CORNER=FF openroad -no_init -threads 4 -exit scripts/clock_report.tcl

# The SRAM inputs need 50 ps of hold and 8 ps of uncertainty, against about
# 30 ps from their pin registers' clock-to-output at FF, so hold repair already
# puts two to five BUFx2 of about 12 ps on each of the 528 live SRAM inputs
# (enable, write, 8 address and 56 data bits of eight banks). A 25 ps later SRAM
# clock adds two such buffers to every input, about a thousand cells, which is
# as far as we let it go. An earlier SRAM clock costs no hold, since the read
# path keeps over 200 ps of hold margin at FF, but it is held to the same bound
# because it means that the SRAMs hang on the wrong leaves of the tree.
set limit_ps 25.0

# Corner
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
    error "CHECK_CORNER must be SS or FF, not $corner"
}
set sdc_file constraints/func.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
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
if {[info exists ::env(CHECK_DEF)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_DB)
    set source $::env(CHECK_DB)
}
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
set tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set tree_built 1
    }
}
if {!$tree_built} {
    puts "Database $source"
    puts "CLOCK FAIL no clock tree: the clock port drives no buffer"
    exit 1
}
set ::clock_tree_built 1
unset -nocomplain ::env(PSC_SCAN_FREE)
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Clock pins
set srams [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"]
set sram_pins [get_pins -of_objects $srams -filter "direction == input && is_clock"]
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x64"} {
        lappend flop_pins $pin
    }
}
if {[llength $sram_pins] == 0 || [llength $flop_pins] == 0} {
    puts "CLOCK FAIL found [llength $flop_pins] flop and [llength $sram_pins] SRAM clock pins"
    exit 1
}

# Insertion of a rising edge, midway between the early and late arrival
proc insertion {pins} {
    set values {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend values [expr {($early + $late) / 2.0}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

set flops [insertion $flop_pins]
set sram [insertion $sram_pins]

# Report
puts "Database $source, corner $corner, parasitics $parasitics"
puts [format "%-8s %-4s %6s %8s %8s %8s %8s" sinks corner pins "min ps" "mean ps" "max ps" "skew ps"]
foreach {name values} [list flops $flops SRAMs $sram] {
    puts [format "%-8s %-4s %6d %8.1f %8.1f %8.1f %8.1f" $name $corner {*}$values]
}
set difference [expr {[lindex $sram 2] - [lindex $flops 2]}]
if {abs($difference) > $limit_ps} {
    puts [format "CLOCK FAIL SRAM mean minus flop mean %.1f ps at %s, limit %.0f ps" $difference $corner $limit_ps]
    exit 1
}
puts [format "CLOCK PASS SRAM mean minus flop mean %.1f ps at %s, limit %.0f ps" $difference $corner $limit_ps]

# Port registers against the flops' mean. CHECK_PORT_LIMIT_PS bounds the
# registers that the input stream and m_axis_tready reach: a register late at FF
# takes hold buffers onto its setup path (speed grade, review F1).
if {![info exists ::env(CHECK_PORT_LIMIT_PS)]} {
    exit 0
}
set port_limit $::env(CHECK_PORT_LIMIT_PS)
set ports [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set port_pins {}
foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell eq ""} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
        dict set port_pins [get_full_name $pin] $pin
    }
}
set worst 0.0
set worst_pin ""
set over 0
foreach {name pin} $port_pins {
    set offset [expr {[lindex [insertion [list $pin]] 2] - [lindex $flops 2]}]
    if {abs($offset) > $port_limit} {
        incr over
    }
    if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_pin $name
    }
}
if {[dict size $port_pins] == 0} {
    puts "CLOCK FAIL no register found on the stream ports' paths"
    exit 1
}
set verdict [expr {$over > 0 ? "FAIL" : "PASS"}]
puts [format "CLOCK %s port registers %d, %d beyond %.0f ps of the flop mean at %s, worst %+.1f ps (%s)" \
    $verdict [dict size $port_pins] $over $port_limit $corner $worst $worst_pin]
exit [expr {$over > 0}]

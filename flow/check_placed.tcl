# CI gate on a placed database: constraints, legality and supplies
#
# Run with the flow's variables, once a mode:
#   make -f flow/flow.mk check-place
# CHECK_SDC=tests/cases/unmatched.sdc names a port that does not exist, and
# the check must fail on it.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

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

# Constraints
# Every warning while the SDC is read counts as an error, so a name that
# matches nothing fails here.
set mode $::env(CHECK_MODE)
unset -nocomplain ::env(PSC_SCAN_FREE)
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
result "$mode sdc" [expr {$warnings == 0}] "$warnings warnings while reading $::env(CHECK_SDC)"

proc setup_problems {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    return [string trim [sta::redirect_string_end]]
}

# Whether an endpoint's register, or the register that drives it over
# buffers and inverters, is clocked through a clock gate
proc behind_gate {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[gated $inst]} {
            return 1
        }
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    } else {
        set net [[sta::sta_to_db_port [get_ports $name]] getNet]
    }
    set source [driver $net]
    while {$source ne "NULL" && [regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
        set source [driver [[$source findITerm A] getNet]]
    }
    return [gated $source]
}

proc gated {inst} {
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        return 0
    }
    set gate [driver [[$inst findITerm CLK] getNet]]
    while {$gate ne "NULL" && [string match BUF* [[$gate getMaster] getName]]} {
        set gate [driver [[$gate findITerm A] getNet]]
    }
    return [expr {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]}]
}

proc driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# In shift mode OpenSTA passes no clock edge through a clock gate whose SE is
# held at 1, so the registers behind the gates show as unconstrained. Only
# those are let through here; sign-off times them.
proc shift_problems {problems} {
    set kept {}
    set endpoints 0
    foreach line [split $problems \n] {
        if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
            set endpoints 1
            continue
        }
        if {[string match Warning* $line]} {
            set endpoints 0
        }
        if {$endpoints && [string trim $line] ne "" && [behind_gate [string trim $line]]} {
            continue
        }
        lappend kept $line
    }
    return [string trim [join $kept \n]]
}

set problems [setup_problems]
if {$mode eq "shift"} {
    set problems [shift_problems $problems]
}
result "$mode constrained" [expr {$problems eq ""}] [expr {$problems eq "" ? "check_setup is clean" : [lrange [split $problems \n] 0 5]}]

# The flow times scan_en free, so check that view too.
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    set problems [setup_problems]
    result "flow constrained" [expr {$problems eq ""}] [expr {$problems eq "" ? "check_setup is clean" : [lrange [split $problems \n] 0 5]}]
}

# Placement and macros
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
set legal [expr {![catch {check_placement -verbose} message]}]
result legal $legal [expr {$legal ? "check_placement is clean" : $message}]

set die [$block getDieArea]
set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "[$macro getName] outside the die"
    }
    foreach other $macros {
        if {$other eq $macro} {
            continue
        }
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$box xMax] > [$far xMin] && [$box yMin] < [$far yMax] && [$box yMax] > [$far yMin]} {
            lappend illegal "[$macro getName] overlaps [$other getName]"
        }
    }
}
result macros [expr {[llength $macros] == 8 && [llength $illegal] == 0}] "[llength $macros] macros [lrange $illegal 0 3]"

# Supplies
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                incr loose
            }
        }
    }
}
result supply_pins [expr {$loose == 0}] "$loose supply pins on no supply net"
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    result "grid $net" $connected [expr {$connected ? "check_power_grid is clean" : $message}]
}

if {$failures} {
    puts "check_placed: $failures misses"
    exit 1
}
puts "check_placed: all checks passed"

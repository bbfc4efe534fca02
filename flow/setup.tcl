# Shared queries for the psc flow hooks

# Hooks are sourced inside ORFS procedures, so these are global procedures.

proc psc_block {} {
    return [ord::get_db_block]
}

proc psc_um {value} {
    return [expr {double($value) / [[psc_block] getDbUnitsPerMicron]}]
}

proc psc_dbu {value} {
    return [expr {round($value * [[psc_block] getDbUnitsPerMicron])}]
}

# SRAM instances, as a dict from bank number to instance
proc psc_sram_banks {} {
    set banks [dict create]
    foreach inst [[psc_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
            continue
        }
        if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
            utl::error FLW 901 "No bank number in SRAM instance [$inst getName]."
        }
        dict set banks $bank $inst
    }
    if {[dict size $banks] != 8} {
        utl::error FLW 902 "Found [dict size $banks] SRAMs, expected 8."
    }
    return [lsort -integer -stride 2 -index 0 $banks]
}

# Scan flops in placement order, by master name
proc psc_scan_flops {} {
    set flops {}
    foreach inst [[psc_block] getInsts] {
        if {[string match {SDF[HL]x*} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

set psc_scan_chains 8

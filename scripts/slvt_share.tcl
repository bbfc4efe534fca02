# SLVT share of the standard cells of psc
#
# Usage, from the repository root:
#   CHECK_DB=build/psc/place.odb openroad -no_init -threads 4 -exit scripts/slvt_share.tcl
# Taps (CORE WELLTAP), fill and decap (both CORE SPACER) and the SRAMs are not
# counted, but tie cells are. The script exits 1 above the specification's limit of
# 28% or on a cell whose Vt it cannot read. To see it fail on a small placement
# with too many SLVT cells:
#   CHECK_DEF=tests/cases/slvt_heavy.def openroad -no_init -threads 4 -exit scripts/slvt_share.tcl

set limit_pct 28.0

# Inputs
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(CHECK_DEF)]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_DB)
    set source $::env(CHECK_DB)
}

# Count by Vt
set counted {CORE CORE_TIEHIGH CORE_TIELOW}
set excluded {CORE_WELLTAP CORE_SPACER BLOCK}
set by_vt [dict create L 0 R 0 SL 0]
set skipped [dict create]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in $excluded} {
        dict incr skipped $type
    } elseif {$type ni $counted} {
        lappend unknown "[$inst getName] ($type)"
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr by_vt $vt
    } else {
        lappend unknown "[$inst getName] ([$master getName])"
    }
}

# Report
set total [tcl::mathop::+ {*}[dict values $by_vt]]
puts "Database $source"
puts [format "%-6s %8s %7s" Vt cells share]
dict for {vt count} $by_vt {
    puts [format "%-6s %8d %6.2f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts [format "%-6s %8d" total $total]
dict for {type count} $skipped {
    puts "not counted: $count $type"
}

if {[llength $unknown] > 0} {
    puts "FAIL no Vt for [llength $unknown] cells, first [lindex $unknown 0]"
    exit 1
}
if {$total == 0} {
    puts "FAIL no standard cells"
    exit 1
}
set share [expr {100.0 * [dict get $by_vt SL] / $total}]
if {$share > $limit_pct} {
    puts [format "SLVT FAIL %.2f%% of %d cells, limit %.0f%%" $share $total $limit_pct]
    exit 1
}
puts [format "SLVT PASS %.2f%% of %d cells, limit %.0f%%" $share $total $limit_pct]

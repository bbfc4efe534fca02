#!/usr/bin/env bash
# Scan shift simulation of a psc netlist through all eight chains
set -euo pipefail

usage="usage: scripts/scan_shift.sh NETLIST.v
Traces every chain from scan_in[i] to scan_out[i] in the netlist, checks that
every scan flop is on a chain and that the lengths differ by one at most, then
shifts a random pattern through all chains in Icarus (scan_en high, 10 ns clock)
and compares scan_out with it, delayed by each chain's length and inverted at
every inverting stage. It also fails if an SRAM is enabled during shift.
To see it fail on a netlist with one chain broken:
  scripts/scan_shift.sh tests/cases/scan_broken.v"

case "${1:-}" in
  -h|--help) echo "$usage"; exit 0 ;;
  "") echo "$usage" >&2; exit 2 ;;
esac
[ -f "$1" ] || { echo "$usage" >&2; echo "FAIL: no file $1" >&2; exit 2; }
netlist=$(realpath "$1")

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/checks/scan
mkdir -p "$work"
platform=${FLOW_HOME:?}/platforms/asap7

# Chain trace
cat > "$work/trace.tcl" <<'EOF'
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $::env(SCAN_NETLIST)
link_design psc
set block [ord::get_db_block]

# The next stage of a chain: the scan input or port reached from a net over
# buffers and inverters, with the inversions on the way.
proc next_stage {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend found [list flop [$iterm getInst] $inversions]
            } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                lappend queue [list [[[$iterm getInst] findITerm Y] getNet] $inversions]
            } elseif {[string match INV* [$master getName]]} {
                lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set handle [open $::env(SCAN_CHAINS) w]
set on_chains 0
set lengths {}
set inverting {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        puts "FAIL no port scan_in\[$chain\]"
        exit 1
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    while {1} {
        set stages [next_stage $net]
        if {[llength $stages] != 1} {
            puts "FAIL chain $chain: [llength $stages] next stages after $length flops, on net [$net getName]"
            exit 1
        }
        lassign [lindex $stages 0] kind object added
        incr inversions $added
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                puts "FAIL chain $chain ends at $object"
                exit 1
            }
            break
        }
        if {$length > $flops} {
            puts "FAIL chain $chain loops"
            exit 1
        }
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            puts "FAIL chain $chain: [$object getName] has no QN net"
            exit 1
        }
    }
    puts "chain $chain: $length flops, $inversions inversions"
    incr on_chains $length
    lappend lengths $length
    lappend inverting [expr {$inversions % 2}]
}
if {$on_chains != $flops} {
    puts "FAIL [expr {$flops - $on_chains}] of $flops scan flops are on no chain"
    exit 1
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend srams "dut.\\[string map {\\ {}} [$inst getName]] .ce_in"
    }
}
puts $handle "localparam LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $handle "localparam \[32*8-1:0\] LENGTHS = {[join [lmap length [lreverse $lengths] {format "32'd%d" $length}] {, }]};"
puts $handle "localparam \[7:0\] INVERTING = 8'b[join [lreverse $inverting] {}];"
puts $handle "localparam SRAMS = [llength $srams];"
puts $handle "wire \[SRAMS-1:0\] sram_enable = {[join $srams {, }]};"
close $handle
puts "TRACE PASS $flops scan flops on 8 chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
EOF

SCAN_NETLIST=$netlist SCAN_CHAINS=$work/chains.vh \
  openroad -no_init -no_splash -threads 4 -exit "$work/trace.tcl" 2>&1 | tee "$work/trace.log" | grep -E '^(chain|FAIL|TRACE)' || true
grep -q '^TRACE PASS' "$work/trace.log" || { echo "SCAN FAIL: chain trace"; exit 1; }

# Balance
read -r shortest longest < <(sed -n 's/^chain [0-9]*: \([0-9]*\) flops.*/\1/p' "$work/trace.log" | sort -n | sed -n '1p;$p' | xargs)
if [ $((longest - shortest)) -gt 1 ]; then
  echo "SCAN FAIL: chains from $shortest to $longest flops are not balanced"
  exit 1
fi

# Cell models
# Icarus rejects the kit's ifnone edge paths, so those lines are dropped, and
# the RVT models are renamed for the LVT and SLVT cells. Every flop output gets
# 10 ps, so that a flop deeper in the zero-delay clock tree cannot sample its
# neighbour's new value in the same time step. The placed and clock-tree
# netlists also passed without it, but only by Icarus's order of events.
mkdir -p "$work/cells"
for source in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v "$platform"/verilog/stdcell/empty.v; do
  name=$(basename "$source")
  for flavour in R L SL; do
    sed -e '/ifnone.*edge/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/buf (QN, int_fwire_IQN)/buf #0.01 (QN, int_fwire_IQN)/' \
        -e 's/buf (Q, int_fwire_IQ)/buf #0.01 (Q, int_fwire_IQ)/' \
        "$source" > "$work/cells/${flavour}_$name"
  done
done

# Shift
iverilog -g2012 -o "$work/scan.vvp" -s psc_scan_tb -I "$work" \
  tb/psc_scan_tb.v tb/models/fakeram_256x64.v "$work"/cells/*.v "$netlist"
vvp -n "$work/scan.vvp" | tee "$work/scan.log" | grep -E '^(chain|FAIL|SCAN)' || true

grep -q '^SCAN PASS' "$work/scan.log" && ! grep -q '^FAIL' "$work/scan.log"

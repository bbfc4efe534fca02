# Deliberate test bug: the final netlist with the first scan flop's SI moved onto its D net
set path build/psc/final.v
set handle [open $path]
set netlist [read $handle]
close $handle

set start [string first " SDFH" $netlist]
set end [string first ");" $netlist $start]
set flop [string range $netlist $start $end]
if {$start < 0 || ![regexp {\.D\(([^)]*)\)} $flop -> data] || ![regexp {\.SI\([^)]*\)} $flop scan_input]} {
    error "no scan flop found in $path"
}
set broken [string map [list $scan_input ".SI($data)"] $flop]
regexp {^\s*\S+\s+(\S+)} $flop -> name
puts "$name: $scan_input becomes .SI($data)"

set handle [open $path w]
puts -nonewline $handle [string replace $netlist $start $end $broken]
close $handle

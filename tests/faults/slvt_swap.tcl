# Deliberate test bug: a third of the RVT and LVT cells of the final database swapped to SLVT
read_db build/psc/final.odb
set db [ord::get_db]
set swapped 0
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> cell vt]} {
        continue
    }
    incr counted
    if {$counted % 3 != 0} {
        continue
    }
    set slvt [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
        incr swapped
    }
}
puts "swapped $swapped of $counted cells to SLVT"
write_db build/psc/final.odb

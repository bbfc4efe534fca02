# Deliberate test bug: every SRAM clock pin driven through a delay cell instead of its BUFx12
read_db build/psc/final.odb
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            puts "[[$iterm getInst] getName]: [[[$iterm getInst] getMaster] getName] to HB4xp67_ASAP7_75t_R"
            [$iterm getInst] swapMaster $delay_cell
        }
    }
}
write_db build/psc/final.odb

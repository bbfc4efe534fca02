# Layout picture of the ECO's final database with the ECO's cells marked
#
#   PSC_IMAGE_START=build/psc/final.odb PSC_IMAGE_DB=build/black/final.odb \
#   PSC_IMAGE=build/black/final.png openroad -no_init -exit eco/image.tcl
#
# A cell is the ECO's when its name is not in the start database and its master
# is a logic cell (filler, tap and decap cells are left unmarked, since the
# patch takes out and puts back the fillers around every new cell). The names
# are also written to PSC_IMAGE.cells.txt.

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(PSC_IMAGE_START)
set start_names [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
    dict set start_names [$inst getName] 1
}

read_db $::env(PSC_IMAGE_DB)
set eco_names {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match "*FILLER*" [$master getName]]
            || [string match "*DECAP*" [$master getName]] || [string match "*TAP*" [$master getName]]} {
        continue
    }
    if {![dict exists $start_names [$inst getName]]} {
        lappend eco_names [$inst getName]
    }
}
if {[llength $eco_names] == 0} {
    utl::error FLW 941 "No cell of $::env(PSC_IMAGE_DB) is new against $::env(PSC_IMAGE_START)."
}
set file [open $::env(PSC_IMAGE).cells.txt w]
puts $file [join [lsort $eco_names] "\n"]
close $file
puts "ECO cells marked: [llength $eco_names]"

proc save_layout_image {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $::eco_names {
        select -type Inst -name $name -highlight 0
    }
    gui::clear_selections
    gui::fit
    save_image -width 900 $::env(PSC_IMAGE)
}
gui::show save_layout_image false

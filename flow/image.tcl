# psc layout picture of a stage database
#
#   PSC_IMAGE_DB=build/psc/grt.odb PSC_IMAGE=build/psc/grt.png openroad -no_init -exit flow/image.tcl
# PSC_IMAGE_CONGESTION=1 shows the estimated routing congestion (RUDY) instead
# of the wires.

read_db $::env(PSC_IMAGE_DB)

# The display controls work only inside the GUI, which runs offscreen here.
proc save_layout_image {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(PSC_IMAGE_CONGESTION)]} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    }
    gui::fit
    save_image -width 600 $::env(PSC_IMAGE)
}
gui::show save_layout_image false

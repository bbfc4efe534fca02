# psc floorplan: SRAM columns, keep-outs and pins

source $::env(FLOW_DIR)/setup.tcl

set block [psc_block]
set core [$block getCoreArea]
set core_left [psc_um [$core xMin]]
set core_bottom [psc_um [$core yMin]]
set core_right [psc_um [$core xMax]]
set core_top [psc_um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# SRAM columns
# Ingest and the input FIFO take the strip west of the west column, the bank
# select and window file the channel, and the lanes and output the east strip.
set west_strip [expr {0.19 * $core_width}]
set channel [expr {0.25 * $core_width}]
set sram_master [[dict get [psc_sram_banks] 0] getMaster]
set sram_width [psc_um [$sram_master getWidth]]
set sram_height [psc_um [$sram_master getHeight]]
set west_column [expr {$core_left + $west_strip}]
set east_column [expr {$west_column + $sram_width + $channel}]

# Four banks a column with equal gaps above, between and below them
set row_gap [expr {($core_height - 4 * $sram_height) / 5.0}]

foreach {bank inst} [psc_sram_banks] {
    set slot [expr {$bank % 4}]
    set y [expr {$core_top - ($slot + 1) * ($sram_height + $row_gap)}]
    # Banks 0 to 3 (even rows) go west, mirrored so that their pins face the
    # channel, banks 4 to 7 (odd rows) go east.
    if {$bank < 4} {
        place_macro -macro_name [$inst getName] -location [list $west_column $y] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_column $y] -orientation R0
    }
    $inst setPlacementStatus FIRM
}

# SRAM keep-outs
# The same halo cuts the rows at tap insertion (MACRO_ROWS_HALO_X and _Y), so
# the row-end caps sit just outside these blockages. The pin side needs the
# width for pin access, and the other sides get it too.
set keepout_x $::env(MACRO_ROWS_HALO_X)
set keepout_y $::env(MACRO_ROWS_HALO_Y)
foreach {bank inst} [psc_sram_banks] {
    set box [$inst getBBox]
    set left [expr {[psc_um [$box xMin]] - $keepout_x}]
    set right [expr {[psc_um [$box xMax]] + $keepout_x}]
    set bottom [expr {[psc_um [$box yMin]] - $keepout_y}]
    set top [expr {[psc_um [$box yMax]] + $keepout_y}]
    create_blockage -region [list $left $bottom $right $top] -inst [$inst getName]
}

# Pins
# Each group is centred on its edge, on every twelfth track. Horizontal pins
# sit on M4 and vertical ones on M5.
proc place_edge_pins {names side pitch center} {
    set block [psc_block]
    set die [$block getDieArea]
    set count [llength $names]
    set start [expr {$center - ($count - 1) * $pitch / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        switch $side {
            west  { set layer M4; set size {0.192 0.024}; set location [list [psc_um [$die xMin]] $along] }
            east  { set layer M4; set size {0.192 0.024}; set location [list [psc_um [$die xMax]] $along] }
            north { set layer M5; set size {0.024 0.192}; set location [list $along [psc_um [$die yMax]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set middle [expr {($core_bottom + $core_top) / 2.0}]
set west_pins [concat s_axis_tready s_axis_tvalid s_axis_tlast [bus_bits s_axis_tuser 7] [bus_bits s_axis_tdata 128]]
set east_pins [concat m_axis_tready m_axis_tvalid m_axis_tlast [bus_bits m_axis_tuser 3] [bus_bits m_axis_tdata 128]]
place_edge_pins $west_pins west 0.576 $middle
place_edge_pins $east_pins east 0.576 $middle

# Clock and reset enter above the channel. Each scan chain covers an eighth
# of the width, down its west half and back up its east half, so its input
# sits above the first quarter of that eighth and its output above the last.
set channel_middle [expr {$west_column + $sram_width + $channel / 2.0}]
place_edge_pins {rst_n clk scan_en} north 1.152 $channel_middle
set eighth [expr {$core_width / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
    place_edge_pins [list "scan_in\[$chain\]"] north 0 [expr {$core_left + ($chain + 0.25) * $eighth}]
    place_edge_pins [list "scan_out\[$chain\]"] north 0 [expr {$core_left + ($chain + 0.75) * $eighth}]
}

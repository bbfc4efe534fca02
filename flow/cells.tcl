# Cell flavours and output figures for the timing ECOs

# The flavour of a master, and the master one step faster or slower, or "".
proc flavour_step {master_name step} {
    set order {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch $order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set name "$stem[lindex $order $index]"
    if {[[ord::get_db] findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
        return ""
    }
    return $name
}

# Worst slack over the output pins of an instance, setup (max) or hold (min).
proc output_slack {inst_name kind} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
        set slack [get_property $pin slack_$kind]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slew over the output pins of an instance, against the slew limit.
proc output_slew {inst_name} {
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# The max_transition of the ASAP7 cells' Liberty views, in ps.
set slew_limit 320

# Worst setup and hold slack and their totals at each corner
proc report_slack {label} {
    foreach corner $::env(CORNERS) {
        puts [format "%s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# Router's own rule check on a routed database, counted by rule and layer
#
#   CHECK_DB=build/psc/route.odb CHECK_REPORT=build/psc/route_drc.rpt \
#     openroad -no_init -no_splash -threads 8 -exit flow/router_check.tcl

read_db $::env(CHECK_DB)
drt::check_drc -output_file $::env(CHECK_REPORT)

# Markers by rule and layer, and those that touch a clock net
set block [ord::get_db_block]
set counts [dict create]
set clock_markers 0
set total 0
set rule ""
set handle [open $::env(CHECK_REPORT)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> rule]} {
        set rule [string trim $rule]
        set on_clock 0
        incr total
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set on_clock 1
                }
            }
        }
    } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
        dict incr counts "$rule $layer"
        if {$on_clock} {
            incr clock_markers
        }
    }
}
close $handle

dict for {key count} $counts {
    puts [format "%6d  %s" $count $key]
}
puts "router check: $total violations, $clock_markers on clock nets, $::env(CHECK_DB)"

# Libraries of one corner for the view, comparison and figure sessions

# The kit has two FF views of SIMPLE_RVT, and the platform reads the 211120 one.
# The clock gates' clock arcs carry the condition "(ENA) + (!ENA * SE)", and
# OpenSTA drops them once SE is held at 1, which leaves every gated register
# unclocked in shift mode. The sequential libraries are therefore read from a
# copy in copy_dir without that condition, which is how sign-off reads them too.
proc psc_libraries {corner copy_dir} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set found [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2*] *_250407.*]
    if {[llength $found] != 15} {
        error "expected 15 $corner libraries, found [llength $found]"
    }
    set libraries {}
    foreach library [lsort $found] {
        if {[string match *_SEQ_* $library]} {
            set library [psc_ungated_copy $library $copy_dir]
        }
        lappend libraries $library
    }
    lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
    return $libraries
}

proc psc_ungated_copy {library copy_dir} {
    set copy $copy_dir/[file tail $library]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $library]} {
        return $copy
    }
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
        error "no clock gate condition in $library"
    }

    # Sessions may run side by side, so each writes its own file and renames it.
    file mkdir $copy_dir
    set partial $copy.[pid]
    set handle [open $partial w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $partial $copy
    return $copy
}

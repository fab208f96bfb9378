# Osoyoos-ME timing for the swap

# One mode at SS and FF. The SPEF is read ahead of the SDC, as sign-off does, so that the
# port budgets refer to the extracted clock arrival. The SDC's SRAM derates are the slow
# corner's, with the early one lowered to the fast corner's 0.85, so that setup at SS and
# hold at FF are those that sign-off times and the other two are a little pessimistic.
# OpenSTA's modes could hold both SDC files in one session, but with a mode for each
# corner it crashed here while reading the SDC.
# With a corner named, only that corner is loaded and the SDC takes its own figures for
# it, as sign-off and report.tcl time it. The SDC then also picks the port budgets'
# reference register at that corner alone, as sign-off does.
proc read_timing {mode spef {corner ""}} {
    set corners [expr {$corner eq "" ? {slow fast} : [list $corner]}]
    define_corners {*}$corners
    foreach scene $corners {
        set libs [expr {$scene eq "slow" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}]
        foreach lib [concat $libs $::env(SRAM_LIB)] {
            read_liberty -corner $scene $lib
        }
    }
    foreach scene $corners {
        read_spef -corner $scene $spef
    }
    set ::clock_tree_built 1
    set ::env(TIMING_ROLE) [expr {$corner eq "" ? "slow" : $corner}]
    source [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
    if {$corner eq ""} {
        set_timing_derate -cell_delay -early 0.85 [get_lib_cells */$::env(SRAM)]
    }
    set ::timing_scenes $corners
}

# Endpoints under a bound, as {scene side pin slack}, slack in ps
proc endpoints_below {bound {through {}}} {
    set found {}
    foreach scene $::timing_scenes {
        foreach side {max min} {
            set options [list -scenes $scene -path_delay $side -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $bound]
            if {[llength $through]} {
                lappend options -through $through
            }
            foreach path [find_timing_paths {*}$options] {
                lappend found [list $scene $side [get_full_name [get_property $path endpoint]] \
                    [get_property $path slack]]
            }
        }
    }
    return $found
}

# Worst setup and hold slack of each scene, in ps
proc worst_slacks {} {
    set figures {}
    foreach scene $::timing_scenes {
        foreach side {max min} {
            set paths [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 \
                -sort_by_slack]
            dict set figures $scene $side [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
        }
    }
    return $figures
}

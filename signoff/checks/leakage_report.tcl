# Osoyoos-ME leakage of every instance at SS, TT and FF
read_db $::env(LEAKAGE_ODB)
set block [ord::get_db_block]

# Corners
# The SRAM has a typical view only, which stands for it at every corner.
define_corners ss tt ff
foreach {corner libs} [list ss $::env(LIBS_SLOW) tt $::env(LIBS_TYPICAL) ff $::env(LIBS_FAST)] {
    foreach lib [concat $libs $::env(SRAM_LIB)] {
        read_liberty -corner $corner $lib
    }
}

# Parasitics and constraints
# The platform has one set of extraction rules, so one SPEF serves all three corners. It
# is read ahead of the SDC, as sign-off does.
if {$::env(LEAKAGE_SPEF) ne ""} {
    foreach corner {ss tt ff} {
        read_spef -corner $corner $::env(LEAKAGE_SPEF)
    }
}
set ::clock_tree_built 1
source $::env(SDC_FUNC)

# Registers
set registers {}
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}

# Masters
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set cell [get_lib_cells -quiet */$name]
        set liberty [expr {[llength $cell] > 0}]
        set role other
        if {[$master isBlock]} {
            set role macro
        } elseif {[$master getType] in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            set role physical
        } elseif {[string match ICG* $name]} {
            set role gate
        } elseif {$liberty && [get_property [lindex $cell 0] is_buffer]} {
            set role buffer
        } elseif {$liberty && [get_property [lindex $cell 0] is_inverter]} {
            set role inverter
        }
        if {[$master isBlock]} {
            set flavor macro
        } elseif {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
            error "leakage: master $name has no Vt suffix"
        } else {
            set flavor [dict get {L LVT R RVT SL SLVT} $tag]
        }
        dict set masters $name [list $role $flavor $liberty]
    }
}

# Classes
# Repair names its hold buffers hold<n>, from the counter it shares with its nets.
set instances [get_cells *]
set records {}
foreach inst $instances {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    lassign [dict get $masters $master] role flavor liberty
    if {$role eq "macro"} {
        set class sram
    } elseif {$role eq "physical"} {
        set class physical
    } elseif {$role eq "gate"} {
        set class clock
    } elseif {[dict exists $registers $name]} {
        set class flop
    } elseif {$role in {buffer inverter}
            && [sta::is_clock [get_pins -of_objects $inst -filter "direction == output"]]} {
        set class clock
    } elseif {$role eq "buffer" && [regexp {^hold\d+$} $name]} {
        set class hold
    } else {
        set class logic
    }
    lappend records [list $name $master $class $flavor $liberty]
}

# Design totals and leakage by instance
# The power engine keeps the activities of one scene at a time, so each corner takes a
# pass of its own over the instances.
foreach corner {ss tt ff} {
    puts "leakage: power report $corner"
    report_power -scene $corner -digits 6
    set scene [sta::find_scene $corner]
    set figures($corner) [lmap inst $instances {
        format %.6e [lindex [sta::instance_power $inst $scene] 2]
    }]
}

# Cells that no activity reaches
# The SRAM view gives its read data no function, so the power engine propagates no
# activity from it, and a cell that hears only the SRAM has no state and no leakage. Such
# cells take the default input activity on every pin instead, in a pass of their own,
# because the global activity overrides the propagated one everywhere.
set activity [lrepeat [llength $records] propagated]
set unreached {}
set index -1
foreach record $records ss $figures(ss) tt $figures(tt) ff $figures(ff) {
    incr index
    if {[lindex $record 4] && [lindex $record 2] ne "sram" && min($ss, $tt, $ff) == 0} {
        lappend unreached $index
        lset activity $index default
    }
}

# The engine drops the global activity when it changes scene, so each corner sets it anew.
if {[llength $unreached]} {
    foreach corner {ss tt ff} {
        set_power_activity -global -activity 0.1 -duty 0.5
        set scene [sta::find_scene $corner]
        foreach index $unreached {
            lset figures($corner) $index \
                [format %.6e [lindex [sta::instance_power [lindex $instances $index] $scene] 2]]
        }
    }
}

# Figures by instance
set raw [open $::env(LEAKAGE_RAW) w]
puts $raw [join {instance master class flavor liberty activity ss_w tt_w ff_w} \t]
foreach record $records source $activity ss $figures(ss) tt $figures(tt) ff $figures(ff) {
    puts $raw [join [concat $record [list $source $ss $tt $ff]] \t]
}
close $raw

puts "leakage: instances [llength $records] of [llength [$block getInsts]] in the database"

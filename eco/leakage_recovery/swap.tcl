# Osoyoos-ME leakage recovery: LVT cells to their RVT twins on the routed release 1.1
# The func session makes the swaps. The shift session applies them to the same start and
# swaps back what shift mode can't take. Repair sessions (REPAIR_CORNER set) start from
# the swapped database, time one mode at one corner as sign-off does, with the SDC read
# afresh, and swap back what that timing can't take.
set build $::env(BUILD_DIR)
set guard $::env(GUARD_PS)
set mode $::env(SWAP_MODE)
set repair_corner [expr {[info exists ::env(REPAIR_CORNER)] ? $::env(REPAIR_CORNER) : ""}]
set repair [expr {$repair_corner ne ""}]
set tag [expr {$repair ? "${mode}_$repair_corner" : $mode}]
read_db $::env(START_DB)
source eco/leakage_recovery/scenes.tcl
read_timing $mode $::env(SPEF) $repair_corner
set block [ord::get_db_block]
set db [ord::get_db]

# Twins
# A swap may only change the threshold voltage, so the twin must have the same size,
# the same pins with the same shapes and the same obstructions. The kit's LEF draws each
# cell's implant as an obstruction on its own flavor's layer, so those compare as one.
proc shapes {master} {
    set found {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend found [list [$mterm getName] [$mterm getIoType] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength [$mterm getMPins]]} {
            lappend found [list [$mterm getName] [$mterm getIoType]]
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        set name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
        regsub {^(L|R|SL)VT([NP])$} $name {VT\2} name
        lappend found [list obs $name \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $found]
}

set twins {}
set twin_faults {}
proc twin_of {name} {
    global twins twin_faults db
    if {[dict exists $twins $name]} {
        return [dict get $twins $name]
    }
    set twin ""
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} other]} {
        set lvt [$db findMaster $name]
        set rvt [$db findMaster $other]
        if {$rvt eq "NULL"} {
            lappend twin_faults "$name has no RVT master"
        } elseif {[$lvt getWidth] != [$rvt getWidth] || [$lvt getHeight] != [$rvt getHeight]} {
            lappend twin_faults "$other differs in size from $name"
        } elseif {[shapes $lvt] ne [shapes $rvt]} {
            lappend twin_faults "$other differs in pins or obstructions from $name"
        } elseif {![llength [get_lib_cells -quiet */$other]]} {
            lappend twin_faults "$other has no Liberty view"
        } else {
            set twin $other
        }
    }
    dict set twins $name $twin
    return $twin
}

# Candidates
# Clock buffers, clock inverters and clock gates keep their masters, so that the tree's
# latency and skew stay as signed off. Physical cells have no timing and, in the kit's
# Liberty, no leakage. Cells go by their
# timing names, which lack the database's escapes, and are found by exact name.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [string map {\\ {}} [[$iterm getInst] getName]] 1
        }
    }
}

# The port budgets refer to the clock arrival at one register of each clock, which the
# SDC picks when it is read, so the registers on that register's clock net keep their
# masters too.
set reference_cells {}
foreach key [array names ::clock_arrival::chosen] {
    foreach member [get_pins -of_objects [get_nets -of_objects $::clock_arrival::chosen($key)]] {
        dict set reference_cells [get_full_name [get_cells -of_objects $member]] 1
    }
    puts "swap: port budgets of [lindex [split $key ,] 0] refer to [lindex [split $key ,] 1]"
}

set candidates {}
set kept {clock 0 reference 0 physical 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock] || ![string match *_ASAP7_75t_L [$master getName]]} {
        continue
    }
    if {[dict exists $clock_cells $name] || [string match ICG* [$master getName]]} {
        dict incr kept clock
    } elseif {[dict exists $reference_cells $name]} {
        dict incr kept reference
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        dict incr kept physical
    } elseif {[twin_of [$master getName]] eq ""} {
        dict incr kept other
    } elseif {[sta::find_instance $name] in {"" NULL}} {
        error "swap: no timing instance for $name"
    } else {
        lappend candidates $name
    }
}
puts [format "swap: %d LVT candidates, kept %d clock tree cells, %d on reference clock nets, %d taps, fill and decaps, %d without a twin" \
    [llength $candidates] [dict get $kept clock] [dict get $kept reference] [dict get $kept physical] \
    [dict get $kept other]]
foreach fault [lsort -unique $twin_faults] {
    puts "swap: twin rejected, $fault"
}

# Cell figures
proc cell_slack {inst side} {
    set worst INF
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_$side]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Slowest arc to an output, at SS
proc cell_delay {inst} {
    set worst 0.0
    foreach edge [join [get_timing_edges -of_objects $inst]] {
        if {[get_property [get_property $edge to_pin] direction] ne "output"} {
            continue
        }
        foreach value [list [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]] {
            if {[string is double -strict $value] && $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

# Cells that drive an input of the instance or load its outputs
proc neighbours {inst} {
    set found {}
    foreach pin [get_pins -of_objects $inst] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        set other [expr {[get_property $pin direction] eq "output" ? "input" : "output"}]
        foreach far [get_pins -quiet -of_objects $net -filter "direction == $other"] {
            lappend found [get_full_name [get_cells -of_objects $far]]
        }
    }
    return $found
}

proc leakage {inst corner} {
    lindex [sta::instance_power $inst [sta::find_scene $corner]] 2
}

# Cells on the nets of the worst paths to an endpoint, side inputs too, since a pin's
# slew is the worst of every arc into it
proc path_cells {item {count 1}} {
    lassign $item scene side pin
    set path_cells {}
    foreach path [find_timing_paths -scenes $scene -path_delay $side -to [get_pins $pin] \
            -group_path_count $count -endpoint_path_count $count -unique_paths_to_endpoint] {
        foreach point [get_property $path points] {
            foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
                dict set path_cells [get_full_name $cell] 1
            }
        }
    }
    set cells [dict keys $path_cells]
    dict for {name -} $path_cells {
        foreach net [get_nets -quiet -of_objects [get_pins -of_objects [sta::find_instance $name]]] {
            foreach member [get_pins -quiet -of_objects $net] {
                lappend cells [get_full_name [get_cells -of_objects $member]]
            }
        }
    }
    return [lsort -unique $cells]
}

proc path_start {item} {
    lassign $item scene side pin
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side -to [get_pins $pin] \
        -group_path_count 1 -endpoint_path_count 1] 0]
    get_full_name [get_property $path startpoint]
}

proc swap_to {name master} {
    replace_cell [sta::find_instance $name] $master
}

# Cells of the fan-in cone of an endpoint, back to registers, macros and ports
proc fanin_cells {endpoint} {
    set cells {}
    set pending [list [get_pins $endpoint]]
    while {[llength $pending]} {
        set pin [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {[dict exists $cells $name]} {
                continue
            }
            dict set cells $name 1
            set inputs [get_pins -of_objects $cell -filter "direction == input"]
            if {![llength [lsearch -all -regexp [lmap input $inputs {get_full_name $input}] {/(CLK|clk)$}]]} {
                lappend pending {*}$inputs
            }
        }
    }
    return [dict keys $cells]
}

# Registers on the clock nets of a path's start and end
proc clock_cells_of {item} {
    set cells {}
    foreach end [get_pins -quiet [list [lindex $item 2] [path_start $item]]] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
            if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
                foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
                    lappend cells [get_full_name [get_cells -of_objects $load]]
                }
            }
        }
    }
    return $cells
}

# A repair session's bounds come from a table in 0.001 ps, so it rounds slack the same way.
proc judged {slack} {
    expr {$::repair ? double([format %.3f $slack]) : $slack}
}

proc endpoint_ok {item} {
    lassign $item scene side pin
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side -to [get_pins $pin] \
        -group_path_count 1 -endpoint_path_count 1] 0]
    expr {[judged [get_property $path slack]] >= [bound_of $scene $side $pin]}
}

proc revert {names} {
    global swapped rejected
    foreach name $names {
        swap_to $name [dict get $swapped $name]
        dict unset swapped $name
        dict set rejected $name 1
    }
}

# Swaps back part of a list of swapped cells until the endpoint holds its bound, by
# halving: a half that mends it alone is searched further with the other half kept in
# RVT, and a half that does not stays back while the other is searched. Returns the
# cells swapped back.
proc revert_needed {item names} {
    global swapped
    if {[llength $names] <= 2} {
        revert $names
        return $names
    }
    set half [lrange $names 0 [expr {[llength $names] / 2 - 1}]]
    set rest [lrange $names [llength $half] end]
    foreach name $half {
        swap_to $name [dict get $swapped $name]
    }
    set mended [endpoint_ok $item]
    foreach name $half {
        swap_to $name [twin_of [dict get $swapped $name]]
    }
    if {$mended} {
        return [revert_needed $item $half]
    }
    revert $half
    if {[endpoint_ok $item]} {
        return $half
    }
    return [concat $half [revert_needed $item $rest]]
}

# Registers on the clock nets of the registers that the port budgets refer to, whose
# clock arrival moves every port path's budget
proc reference_clock_cells {} {
    set cells {}
    foreach key [array names ::clock_arrival::chosen] {
        foreach member [get_pins -of_objects [get_nets -of_objects $::clock_arrival::chosen($key)]] {
            lappend cells [get_full_name [get_cells -of_objects $member]]
        }
    }
    return $cells
}

# Swaps back one cell of a set if one alone mends the endpoint, tried in the order that
# the reaches found them, or else what the halving finds
proc revert_fewest {item names} {
    if {[llength $names] <= 200} {
        foreach name $names {
            if {[mends $item [list $name]]} {
                revert [list $name]
                return [list $name]
            }
        }
    }
    revert_needed $item $names
}

# Whether swapping back every cell of a set mends an endpoint; the cells stay swapped
proc mends {item names} {
    global swapped
    foreach name $names {
        swap_to $name [dict get $swapped $name]
    }
    set mended [endpoint_ok $item]
    foreach name $names {
        swap_to $name [twin_of [dict get $swapped $name]]
    }
    return $mended
}

# Swaps back cells of a set until no path ends under its bound. For each endpoint the
# search starts with the cells on the nets of its worst path, side inputs included,
# then takes the registers that share its clock nets, which move its clock arrival,
# then the registers on the port budgets' reference clock nets, and then its whole
# fan-in cone, where a slower slew on any side input reaches the path.
# A swap session takes each reach in turn and swaps back what it needs of it. A repair
# session widens the set reach by reach and swaps back only from the first set that mends
# the endpoint as a whole; an endpoint that no set mends keeps every cell swapped and is
# listed.
proc swap_back {names} {
    global swapped repair unmended
    set back 0
    set passes 0
    while {[llength [set failing [violations]]]} {
        incr passes
        set undone 0
        foreach item $failing {
            set widened {}
            foreach reach {path clock reference cone} {
                if {[endpoint_ok $item]} {
                    break
                }
                switch $reach {
                    path { set found [path_cells $item] }
                    clock { set found [clock_cells_of $item] }
                    reference { set found [reference_clock_cells] }
                    cone { set found [fanin_cells [lindex $item 2]] }
                }
                set found [lmap name [lsort -unique $found] \
                    {expr {[dict exists $names $name] && [dict exists $swapped $name] ? $name : [continue]}}]
                if {$repair} {
                    foreach name $found {
                        if {$name ni $widened} {
                            lappend widened $name
                        }
                    }
                    if {[llength $found] && [mends $item $widened]} {
                        incr undone [llength [revert_fewest $item $widened]]
                        break
                    }
                } elseif {[llength $found]} {
                    incr undone [llength [revert_needed $item $found]]
                }
            }
            if {$repair && ![endpoint_ok $item]} {
                dict set unmended [lrange $item 0 2] [lindex $item 3]
            }
        }
        incr back $undone
        if {$repair && !$undone} {
            break
        }
        if {!$undone} {
            foreach item [lrange $failing 0 9] {
                puts "swap: under its bound with no swapped cell in reach, $item"
            }
            error "swap: [llength $failing] endpoints under their bounds that no swap back mends"
        }
        if {$passes > 50} {
            error "swap: swapping back does not settle"
        }
    }
    return [list $back $passes]
}

# Start figures
set start_worst [worst_slacks]
dict for {scene sides} $start_worst {
    puts [format "swap: %s start %s setup %.2f hold %.2f ps" $mode $scene [dict get $sides max] [dict get $sides min]]
}

# Endpoints that start under the guard band may not lose any slack, and no other endpoint
# may drop under it. Sign-off rounds slack to 0.001 ps, so even a loss far below that can
# take a worst figure under release 1.1's.
# A repair session takes these bounds from release 1.1's timing at its mode and corner
# (START_BOUNDS, report.tcl's table), which make leakage-report compares with too.
set tolerance 0.0
set start_under {}
set unmended {}
set table [open $build/start_swap_$tag.tsv w]
puts $table "mode\tcorner\tside\tendpoint\tslack_ps"
foreach item [endpoints_below [expr {$guard + 40.0}]] {
    lassign $item scene side pin slack
    puts $table [format "%s\t%s\t%s\t%s\t%.3f" $mode $scene $side $pin $slack]
    if {$slack < $guard && !$repair} {
        dict set start_under [list $scene $side $pin] $slack
    }
}
close $table
if {$repair} {
    set bounds [open $::env(START_BOUNDS)]
    if {[gets $bounds] ne "mode\tcorner\tside\tendpoint\tslack_ps"} {
        error "swap: $::env(START_BOUNDS) has no header"
    }
    while {[gets $bounds line] >= 0} {
        if {[llength [set row [split $line \t]]] != 5} {
            error "swap: unreadable line in $::env(START_BOUNDS): $line"
        }
        lassign $row row_mode scene side pin slack
        if {$row_mode ne $mode || $scene ne $repair_corner} {
            error "swap: $::env(START_BOUNDS) is not of $mode at $repair_corner: $line"
        }
        if {$slack < $guard} {
            dict set start_under [list $scene $side $pin] $slack
        }
    }
    close $bounds
}
puts "swap: [dict size $start_under] scene endpoints start under the guard band of $guard ps"

proc bound_of {scene side pin} {
    global start_under guard tolerance
    set key [list $scene $side $pin]
    if {[dict exists $start_under $key]} {
        return [expr {[dict get $start_under $key] - $tolerance}]
    }
    return $guard
}

proc violations {{through {}}} {
    set found {}
    foreach item [endpoints_below $::guard $through] {
        lassign $item scene side pin slack
        if {[judged $slack] < [bound_of $scene $side $pin] && ![dict exists $::unmended [list $scene $side $pin]]} {
            lappend found $item
        }
    }
    return $found
}

proc electrical_count {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
set start_electrical [electrical_count]
puts "swap: $start_electrical slew and capacitance violations at the start"

set swapped {}
set rejected {}
if {$mode eq "func" && !$repair} {
    # Reach
    # Every candidate's worst setup slack and leakage at SS come from one update each. The
    # delay that its twin adds is read with the candidate swapped among cells of its own
    # group, and no cell of a group drives another, so each sees its own LVT slew and load.
    set facts {}
    foreach name $candidates {
        set inst [sta::find_instance $name]
        dict set facts $name [list [cell_slack $inst max] [cell_delay $inst] [leakage $inst slow]]
    }
    foreach name $candidates {
        swap_to $name [twin_of [get_property [sta::find_instance $name] ref_name]]
    }
    set saving {}
    foreach name $candidates {
        dict set saving $name [expr {([lindex [dict get $facts $name] 2] - [leakage [sta::find_instance $name] slow]) * 1e9}]
    }
    foreach name $candidates {
        swap_to $name [regsub {_R$} [get_property [sta::find_instance $name] ref_name] {_L}]
    }

    set group_of {}
    foreach name $candidates {
        set taken {}
        foreach neighbour [neighbours [sta::find_instance $name]] {
            if {[dict exists $group_of $neighbour]} {
                dict set taken [dict get $group_of $neighbour] 1
            }
        }
        set group 0
        while {[dict exists $taken $group]} {
            incr group
        }
        dict set group_of $name $group
    }
    set groups [lsort -unique [dict values $group_of]]
    foreach group $groups {
        set members [lmap name $candidates {expr {[dict get $group_of $name] == $group ? $name : [continue]}}]
        foreach name $members {
            swap_to $name [twin_of [get_property [sta::find_instance $name] ref_name]]
        }
        foreach name $members {
            lassign [dict get $facts $name] slack delay
            dict set facts $name [list $slack [expr {[cell_delay [sta::find_instance $name]] - $delay}] \
                [dict get $saving $name]]
        }
        foreach name $members {
            swap_to $name [regsub {_R$} [get_property [sta::find_instance $name] ref_name] {_L}]
        }
    }
    puts "swap: delays added measured in [llength $groups] groups"

    set reach [open $build/reach.tsv w]
    puts $reach "instance\tmaster\tsetup_slack_ps\tdelay_added_ps\tsaving_ss_nw"
    foreach name $candidates {
        lassign [dict get $facts $name] slack added gain
        puts $reach [format "%s\t%s\t%s\t%.2f\t%.3f" $name [get_property [sta::find_instance $name] ref_name] \
            $slack $added $gain]
    }
    close $reach

    set bands {-1e9 0 10 20 30 50 75 100 150 200 300 1e9}
    set band_cells {}
    foreach name $candidates {
        lassign [dict get $facts $name] slack added saving
        if {$slack eq "INF"} {
            set slack 1e8
        }
        for {set i 0} {$i < [llength $bands] - 1} {incr i} {
            if {$slack >= [lindex $bands $i] && $slack < [lindex $bands [expr {$i + 1}]]} {
                dict lappend band_cells $i $name
            }
        }
    }
    puts "swap: reach by worst setup slack through the cell, func mode, SS and FF"
    puts [format "swap: %-14s %7s %13s %13s %12s" band cells "saving uW" "added ps" "max added ps"]
    for {set i 0} {$i < [llength $bands] - 1} {incr i} {
        set names [expr {[dict exists $band_cells $i] ? [dict get $band_cells $i] : {}}]
        set saving 0.0
        set added 0.0
        set most 0.0
        foreach name $names {
            lassign [dict get $facts $name] - delta gain
            set saving [expr {$saving + $gain}]
            set added [expr {$added + $delta}]
            set most [expr {max($most, $delta)}]
        }
        set low [lindex $bands $i]
        set high [lindex $bands [expr {$i + 1}]]
        puts [format "swap: %-14s %7d %13.2f %13.2f %12.2f" \
            "[expr {$low < -1e8 ? "below" : $low}]-[expr {$high > 1e8 ? "up" : $high}]" \
            [llength $names] [expr {$saving / 1000.0}] \
            [expr {[llength $names] ? $added / [llength $names] : 0.0}] $most]
    }

    # Rounds
    # A round swaps every candidate left whose worst setup slack is at least its threshold,
    # then swaps back the round's cells on each path that ends under its bound, together
    # with the round's cells that load those paths' nets. A cell that is swapped back is not
    # tried again in a round.
    set thresholds {300 200 150 100 75 60 50 40 32 26 21 17 14}
    foreach threshold $thresholds {
        if {$threshold < $guard} {
            continue
        }
        set round {}
        foreach name $candidates {
            if {[dict exists $swapped $name] || [dict exists $rejected $name]} {
                continue
            }
            set slack [cell_slack [sta::find_instance $name] max]
            if {$slack eq "INF" || $slack >= $threshold} {
                dict set round $name 1
            }
        }
        dict for {name -} $round {
            set master [get_property [sta::find_instance $name] ref_name]
            dict set swapped $name $master
            swap_to $name [twin_of $master]
        }
        lassign [swap_back $round] back passes
        puts [format "swap: round %3d ps, %5d swapped, %4d swapped back in %d passes, %6d in all" \
            $threshold [dict size $round] $back $passes [dict size $swapped]]
    }

    # Single cells
    # The rest are tried one at a time, most leakage first, and each is judged on the
    # endpoints of the paths through it and through the drivers of its inputs. A trial
    # takes about a tenth of a second, so only the leakiest are tried.
    set single {}
    foreach name $candidates {
        if {![dict exists $swapped $name]} {
            lappend single [list $name [lindex [dict get $facts $name] 2]]
        }
    }
    set single [lrange [lsort -real -decreasing -index 1 $single] 0 [expr {$::env(SINGLE_LIMIT) - 1}]]
    set kept_single 0
    foreach item $single {
        set name [lindex $item 0]
        set inst [sta::find_instance $name]
        set slack [cell_slack $inst max]
        set added [lindex [dict get $facts $name] 1]
        if {$slack ne "INF" && $slack - $added < $guard} {
            continue
        }
        set through [get_pins -of_objects $inst]
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                lappend through {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
            }
        }
        set master [get_property $inst ref_name]
        swap_to $name [twin_of $master]
        if {[llength [violations $through]]} {
            swap_to $name $master
        } else {
            dict set swapped $name $master
            incr kept_single
        }
    }
    puts "swap: single cells, $kept_single of [llength $single] swapped"
} elseif {$repair} {
    # Swaps already in the database
    set list [open $::env(SWAP_LIST)]
    gets $list
    while {[gets $list line] >= 0} {
        lassign [split $line \t] name from to
        if {[get_property [sta::find_instance $name] ref_name] ne $to || [twin_of $from] ne $to} {
            error "swap: $name is not $to, or $to is not the twin of $from"
        }
        dict set swapped $name $from
    }
    close $list
    puts "swap: [dict size $swapped] swaps in the database"
} else {
    # Swaps of the func session
    set list [open $::env(SWAP_LIST)]
    gets $list
    while {[gets $list line] >= 0} {
        lassign [split $line \t] name from to
        if {[dict exists $reference_cells $name]} {
            continue
        }
        if {[get_property [sta::find_instance $name] ref_name] ne $from || [twin_of $from] ne $to} {
            error "swap: $name is not $from, or $to is not its twin"
        }
        dict set swapped $name $from
        swap_to $name $to
    }
    close $list
    puts "swap: [dict size $swapped] swaps of the func session applied"
}

# Shift mode and the last checks
# Any swapped cell may go back here.
lassign [swap_back $swapped] back passes
puts "swap: $back cells swapped back in $passes passes"

# Electrical limits
# A twin drives more weakly, so the driver of a pin that breaks a slew or capacitance
# limit goes back to LVT.
proc electrical_pins {} {
    set report $::build/electrical.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set pins {}
    set text [open $report]
    while {[gets $text line] >= 0} {
        if {[regexp {^\s*(\S+/\S+)\s.*VIOLATED} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $text
    return [lsort -unique $pins]
}

set passes 0
while {[electrical_count] > $start_electrical} {
    incr passes
    set back 0
    foreach pin [electrical_pins] {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {![llength $net]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set name [get_full_name [get_cells -of_objects $driver]]
            if {[dict exists $swapped $name]} {
                swap_to $name [dict get $swapped $name]
                dict unset swapped $name
                incr back
            }
        }
    }
    puts "swap: electrical pass $passes, $back drivers swapped back"
    if {!$back || $passes > 10} {
        error "swap: [electrical_count] electrical violations that no swap back removes"
    }
}

# End figures
dict for {key -} $unmended {
    puts [format "swap: unmended, %s %s %s at %.3f ps, under its bound of %.3f" {*}$key \
        [get_property [lindex [find_timing_paths -scenes [lindex $key 0] -path_delay [lindex $key 1] \
            -to [get_pins [lindex $key 2]] -group_path_count 1 -endpoint_path_count 1] 0] slack] \
        [bound_of {*}$key]]
}
set failing [violations]
if {[llength $failing]} {
    foreach item [lrange $failing 0 9] {
        puts "swap: under its bound, $item"
    }
    error "swap: [llength $failing] endpoints under their bounds at the end"
}
set end_worst [worst_slacks]
dict for {scene sides} $end_worst {
    puts [format "swap: %s end %s setup %.2f hold %.2f ps" $mode $scene [dict get $sides max] [dict get $sides min]]
}

set list [open $build/swaps_$tag.tsv w]
puts $list "instance\tfrom\tto"
dict for {name master} $swapped {
    puts $list "$name\t$master\t[twin_of $master]"
}
close $list

# Database
# replace_cell changed the masters in OpenDB too, and no wire was touched.
puts "swap: $tag session, [dict size $swapped] cells swapped to RVT"
if {$repair || $mode eq "shift"} {
    write_db $::env(OUT_DB)
}

# Osoyoos-ME timing ECO on the routed database
set build $::env(BUILD_DIR)
read_db $build/6_route.odb

# Routed parasitics
# extract_parasitics drops the router's patches from the database it runs on, so a
# session of its own writes the SPEF, and the repair session reads the database afresh.
# The platform has one set of extraction rules, which serves both corners.
if {$::env(ECO_SESSION) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/6_eco_route.spef
    exit
}

# Corners, with estimates for the nets that the repair changes
source flow/corners.tcl

proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Constraints
# The SPEF is read ahead of the SDC, as sign-off does, so that the port budgets are
# referred to the extracted clock arrival. The SRAM early derate is lowered to the fast
# corner's 0.85, which makes setup at SS and hold at FF those that sign-off times.
read_parasitics $build/6_eco_route.spef
set ::clock_tree_built 1
source $::env(SDC_FUNC)
set_timing_derate -cell_delay -early 0.85 [get_lib_cells */$::env(SRAM)]
set_dont_use $::env(DONT_USE)

set ::figure_prefix eco
source flow/timing_figures.tcl

proc report_signoff_figures {stage} {
    set slacks {}
    foreach {corner side} {slow max fast min} {
        set worst [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack]
        lappend slacks [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    }
    set tns 0.0
    foreach end [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $end slack]}]
    }
    lassign $slacks setup hold
    puts [format "eco: %s, func setup at SS wns %.1f tns %.1f ps, hold at FF wns %.1f ps" \
        $stage $setup $tns $hold]
    return $slacks
}

report_corners "before"
lassign [report_signoff_figures "before"] setup hold

# Slew and capacitance, as the Liberty limits give them at either corner
proc electrical_violations {stage} {
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts "eco: $stage, $slew slew and $capacitance capacitance violations"
    return [expr {$slew + $capacitance}]
}

set electrical [electrical_violations "before"]

# Margins
# Setup below 5 ps and any hold miss are repaired to 5 ps, which is more than rerouting
# a few nets moves a path. A block that is routed again for any reason also gets hold
# below 2 ps repaired to 2 ps, because the router rewires clock nets next to its repairs.
# On the third design that took 0.3 ps from the worst scan hold path at FF.
set setup_margin 5.0
set hold_margin 5.0
set hold_reroute_margin 2.0
if {$setup >= $setup_margin && $hold >= 0.0 && !$electrical} {
    file copy -force $build/6_route.odb $build/6_eco.odb
    file mtime $build/6_eco.odb [clock seconds]
    puts "eco: both margins met and no electrical violation, 6_eco.odb is 6_route.odb unchanged"
    exit
}

# Cell and net records
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

proc net_pins {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Fill comes out first, so that resized and new cells find room
remove_fillers
set block [ord::get_db_block]
set cells_before [cell_states $block]
set nets_before [net_pins $block]

# Nets that the repair creates or changes are estimated from their global routes, and
# every other net keeps its extracted parasitics.
global_route -start_incremental
estimate_parasitics -global_routing
read_parasitics $build/6_eco_route.spef

# Slew and capacitance, on the nets over a limit only
# repair_design times every net on its global route, which read 26 SRAM write-data nets
# as over the limit although they pass extracted, and buffered them too. Every other net
# is set dont_touch while it runs. The margin is wide because the global route reads
# low: the interpolator select that reaches 353 ps extracted reads 330 ps there.
proc nets_over_limits {} {
    tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
    set nets {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {![llength $net]} {
                error "eco: no net found for the violation line: $line"
            }
            lappend nets [get_full_name $net]
        }
    }
    return [lsort -unique $nets]
}

if {$electrical} {
    set over [nets_over_limits]
    if {![llength $over]} {
        error "eco: $electrical electrical violations, but none in the report"
    }
    puts "eco: nets over a limit: [join $over {, }]"
    set others [get_nets *]
    set_dont_touch $others
    unset_dont_touch [get_nets $over]
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    unset_dont_touch $others
    set electrical [electrical_violations "electrical repaired"]
    lassign [report_signoff_figures "electrical repaired"] setup hold
}

# Setup, by sizing first
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -verbose
    lassign [report_signoff_figures "sized"] setup hold
}
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
    lassign [report_signoff_figures "setup repaired"] setup hold
}

# Hold
if {$hold < 0.0} {
    repair_timing -hold -hold_margin $hold_margin -verbose
    lassign [report_signoff_figures "hold repaired"] setup hold
} elseif {$hold < $hold_reroute_margin} {
    repair_timing -hold -hold_margin $hold_reroute_margin -verbose
    lassign [report_signoff_figures "hold repaired"] setup hold
}

# Legalization
# Every unchanged cell is locked, so that only new and resized cells can move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# New cells keep a site clear on each side. Without it a buffer that abuts a locked flop
# can hide the flop's pin from the router (DRT-1231), as it did to a scan enable pin.
set padded 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        dpl::set_padding_inst $inst 1 1
        incr padded
    }
}
puts "eco: $padded new cells padded by one site"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Changes
set cells_after [cell_states $block]
set resized 0
set moved 0
set added 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [lindex $state 0]} {
        incr resized
    } elseif {$before ne $state} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}

# Wires of every net whose pins changed, moved or were swapped
set rerouted {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend rerouted [$block findNet $name]
    }
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $resized cells resized, $added added, $removed removed, $moved moved, [llength $rerouted] nets to route again"

global_route -end_incremental -congestion_report_file $build/6_eco_congestion.rpt

# Fill and decap before detailed route, as in the route stage
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Kept wires that end on pin metal at a gcell line
# The router cuts wires at the edges of its workers, and a cut can be left on the metal
# that a flop carries inside a pin above M1 (SDFHx1 joins the two halves of SE with an
# M2 strap). A later pass whose worker starts at that line meets the pin at the wire's
# end but finds none of its access points, which lie on the other side, and stops with
# DRT-1231. It did so at magnitude[6]_reg/SE of lane 12 in every earlier run, on a cut
# at x = 88.920 um, so those nets are routed again from their guides.
set grid [$block getGCellGrid]
set grid_lines {}
foreach x [$grid getGridX] {
    dict set grid_lines x$x 1
}
foreach y [$grid getGridY] {
    dict set grid_lines y$y 1
}

set pin_metal {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            continue
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"
                            && [$layer getRoutingLevel] > 1} {
                        dict lappend pin_metal [$master getName]/[$mterm getName] \
                            [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }
}

proc placed_shapes {iterm shapes} {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] origin_x origin_y
    switch [$inst getOrient] {
        R0 { lassign {1 1} sign_x sign_y }
        MX { lassign {1 -1} sign_x sign_y }
        MY { lassign {-1 1} sign_x sign_y }
        R180 { lassign {-1 -1} sign_x sign_y }
        default { error "eco: [$inst getName] has orientation [$inst getOrient]" }
    }
    set placed {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set xa [expr {$origin_x + $sign_x * $x0}]
        set xb [expr {$origin_x + $sign_x * $x1}]
        set ya [expr {$origin_y + $sign_y * $y0}]
        set yb [expr {$origin_y + $sign_y * $y1}]
        lappend placed [list $layer [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
            [expr {max($xa, $xb)}] [expr {max($ya, $yb)}] $iterm]
    }
    return $placed
}

set point_ops {}
foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT} {
    lappend point_ops [set odb::dbWireDecoder_$op]
}
set stranded {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set shapes {}
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $pin_metal $key]} {
            lappend shapes {*}[placed_shapes $iterm [dict get $pin_metal $key]]
        }
    }
    if {![llength $shapes]} {
        continue
    }
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op ni $point_ops} {
            continue
        }
        lassign [$decoder getPoint] x y
        if {![dict exists $grid_lines x$x] && ![dict exists $grid_lines y$y]} {
            continue
        }
        set layer [[$decoder getLayer] getName]
        foreach shape $shapes {
            lassign $shape shape_layer x0 y0 x1 y1 iterm
            if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                dict set stranded $net "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
dict for {net pin} $stranded {
    puts "  [$net getName] ends on the metal of $pin at a gcell line"
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $stranded] kept nets end on pin metal at a gcell line, routed again"

# A repair that does not route clean is dropped, and the routed database goes on
# unchanged, so that its misses reach sign-off and the pending list rather than stop
# the build.
proc fall_back {reason} {
    set build $::env(BUILD_DIR)
    puts "eco: FALLBACK, $reason, 6_eco.odb is 6_route.odb unchanged"
    file copy -force $build/6_route.odb $build/6_eco.odb
    file mtime $build/6_eco.odb [clock seconds]
    exit
}

# Detailed route
# The router can stop in pin access with DRT-1231 on a pin whose net was not changed,
# because the wires left in place hide its access points. The wires of those nets are
# destroyed too, and the route is run again.
set drc_report $build/6_eco_drc.rpt
set route_memory_gb 24
for {set round 1} {1} {incr round} {
    set meminfo [open /proc/meminfo]
    regexp -line {^MemAvailable:\s+(\d+) kB} [read $meminfo] -> available_kb
    close $meminfo
    if {$available_kb < $route_memory_gb * 1048576} {
        error [format "eco: %.1f GB available, and detailed route needs %d" \
            [expr {$available_kb / 1048576.0}] $route_memory_gb]
    }
    set failed [catch {
        tee -variable route_log [list detailed_route -output_drc $drc_report \
            -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
    } message]
    if {!$failed} {
        break
    }
    set blocked {}
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_log] {
        foreach word [regexp -all -inline {\S+/\S+} $line] {
            set word [string trimright $word .,:)]
            set iterm [$block findITerm $word]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {\\ {}} $word]]
            }
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend blocked [$iterm getNet]
            }
        }
    }
    set blocked [lsort -unique $blocked]
    if {$round == 2 || ![llength $blocked]} {
        fall_back "detailed route stopped in round $round: $message"
    }

    # Rerouting a net as wide as the scan enable leaves the router hundreds of
    # violations, so then every signal wire goes and the whole design is routed again
    # from its guides.
    set wide 0
    foreach net $blocked {
        if {[llength [$net getITerms]] > 64} {
            set wide 1
        }
    }
    if {$wide} {
        set blocked {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                lappend blocked $net
            }
        }
    }
    foreach net $blocked {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: DRT-1231 in round $round, wires of [llength $blocked] more nets destroyed"
}

# Checks
check_antennas -report_file $build/6_eco_antennas.rpt
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "eco: $violations violations after detailed route"
if {$violations} {
    fall_back "detailed route left $violations violations"
}

write_db $build/6_eco.odb

# Extracted timing of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_eco.spef
read_parasitics $build/6_eco.spef
report_corners "after"
report_signoff_figures "after"
electrical_violations "after"

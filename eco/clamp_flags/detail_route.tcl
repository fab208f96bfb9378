# Osoyoos-ME detailed route of a changed routed database

# Kept wires that end on pin metal at a gcell line
# The router cuts wires at the edges of its workers, and a cut can be left on the metal
# that a flop carries inside a pin above M1 (SDFHx1 joins the two halves of SE with an
# M2 strap). A later pass whose worker starts at that line meets the pin at the wire's
# end but finds none of its access points, which lie on the other side, and stops with
# DRT-1231. It did so at magnitude[6]_reg/SE of lane 12 in every earlier run, on a cut
# at x = 88.920 um, so those nets are routed again from their guides.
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

proc reroute_stranded_nets {} {
    set block [ord::get_db_block]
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
}

# Detailed route
# The router can stop in pin access with DRT-1231 on a pin whose net was not changed,
# because the wires left in place hide its access points. The wires of those nets are
# destroyed too, and the route is run again.
proc route_changed_nets {drc_report on_stop} {
    set block [ord::get_db_block]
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
            $on_stop "detailed route stopped in round $round: $message"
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
}

# Violations that the router left, from its report, which it writes even when empty
proc route_violations {drc_report} {
    if {![design_is_routed]} {
        error "eco: unrouted nets remain"
    }
    if {![file exists $drc_report]} {
        error "eco: the router wrote no report $drc_report"
    }
    set report [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    puts "eco: $violations violations after detailed route"
    return $violations
}

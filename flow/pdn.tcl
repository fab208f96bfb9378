# Osoyoos-ME power grid
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 carries signals only. The grid first gets M7 straps so that pdngen builds the
# M6-M7 and M7-M8 via arrays, and the straps are then cut back to the via landings
# below. VDD and VSS straps on M6 alternate every 2.7 um, which leaves room for an
# M8 strap centred on each of them, so every M6 strap gets its own M8 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513 -starts_with GROUND
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.513 -starts_with GROUND

# M9 under the bumps
# Each bump column (VDD every 50 um from x = 19.58, VSS 12.5 um to the west) gets two
# straps of its net under the pad, so that no M9 strap is left without a bump. The
# deck allows M9 no wider than 2 um, and pdngen silently drops an M9 strap that lies
# 2 um or less from another, so the two stand 2.5 um apart.
foreach {net centre} {VDD 18.5 VSS 6.0} {
    foreach shift {-2.25 2.25} {
        add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 50.0 -offset [expr {$centre + $shift}] -nets $net
    }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via arrays above M6 at wider cut pitches, since pdngen's default packing breaks the
# deck's V6, V7 and V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# SRAMs
# Their supply pins are M4 bars across the whole macro. The core grid's M5 and M6
# straps run over them, and the M5 straps take the vias down to M4.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM) \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M7 back to via landings
# Straps go, and so do M6-M7 arrays with no M7-M8 array on them, which would only
# block signal tracks.
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set lower {}
    set upper {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "M7"} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            if {$layers eq {M6 M7}} {
                lappend lower $box
            } elseif {$layers eq {M7 M8}} {
                lappend upper $box
            }
        }
    }
    set kept 0
    foreach box $lower {
        set landed 0
        foreach top $upper {
            if {[overlaps $box $top]} {
                set landed 1
                break
            }
        }
        if {$landed} {
            incr kept
        } else {
            odb::dbSBox_destroy $box
        }
    }
    puts "pdn: $net_name has $kept M6-M8 via stacks"
}

# Checks
set failures 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/3_pdn_$net.rpt} message]} {
        puts "pdn: check_power_grid $net failed: $message"
        incr failures
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr failures
        }
    }
}
if {$failures} {
    error "pdn: $failures supply faults"
}

write_db $build/3_pdn.odb

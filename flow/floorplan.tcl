# Osoyoos-ME floorplan: outline, rows and tracks
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]

# Netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_verilog $build/1_synth.v
link_design $::env(TOP)

# Cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core size
set utilization 0.54
set aspect 1.4
set row_height 0.270
set x_step 0.108
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {$x_step * round(sqrt($core_area * $aspect) / $x_step)}]

# The row count is kept at 4 modulo 8. With the core starting at 1.08 um, the top edge
# then lies on the 48 nm M4 grid for the unflipped macros and the bottom edge 24 nm off
# it for the flipped ones, so every SRAM pin sits on an M4 track while flush with the core.
set rows [expr {round($core_area / $core_width / $row_height)}]
set rows [expr {$rows - ($rows % 8) + 4}]
set core_height [expr {$rows * $row_height}]

set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %d rows, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS_TCL)

write_db $build/2_1_floorplan.odb

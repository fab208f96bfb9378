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

# Outline
# The outline is frozen at 181.764 x 130.68 um (1.39:1, long edge north), the size that
# the synthesized cells gave at 54% utilization when the RTL was frozen. Cells added by
# closure raise utilization inside it. The 476 rows are 4 modulo 8, so with the core at
# 1.08 um the top edge lies on the 48 nm M4 grid for the unflipped macros and the bottom
# edge 24 nm off it for the flipped ones, and every SRAM pin sits on an M4 track.
set die_width 181.764
set die_height 130.68
set margin 1.08
set row_height 0.270
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set rows [expr {round($core_height / $row_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %d rows, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS_TCL)

write_db $build/2_1_floorplan.odb

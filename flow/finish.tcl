# Osoyoos-ME final database, DEF and netlist
set build $::env(BUILD_DIR)
read_db $build/6_eco.odb

# Supplies of every added cell
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Rows must be full, since the kit's deck wants every row filled
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
puts [format "finish: rows %.1f%% occupied" [expr {100.0 * $cell_area / $row_area}]]

write_db $build/6_final.odb
write_def $build/6_final.def

# Netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# GDS
# Cells stay instances of the kit's layouts. The SRAM has no layout in the platform and
# is left an empty cell, a black box.
exec $::env(KLAYOUT) -zz -rd def_file=$build/6_final.def -rd gds_file=$build/6_final.gds -r flow/stream.py \
    >@ stdout 2>@ stderr

# Osoyoos-ME layout picture of the routed block
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/6_final.odb
set block [ord::get_db_block]

# The supply grid would cover everything else, so it is left out.
set resolution 0.15
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
save_image -area [list 0 0 $width $height] -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_final.png

# SRAM labels
# Labels drawn by the viewer do not reach a saved image, so ImageMagick draws them from
# this list, with pixel offsets from the picture's centre.
set labels [open $build/6_final.labels w]
puts $labels "gravity center"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $width / 2}]
        set y [expr {$height / 2 - [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        set name [lindex [lsearch -inline -glob [split [$inst getName] .] {u_win[01]_*}] 0]
        puts $labels [format "text %d,%d '%s'" [expr {round($x / $resolution)}] \
            [expr {round($y / $resolution)}] $name]
    }
}
close $labels

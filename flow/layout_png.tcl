# Osoyoos-ME layout picture of the repaired placement
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
read_db $build/5_repair.odb

# The supply grid covers the cells, so it is left out.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/5_repair.png

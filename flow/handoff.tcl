# Osoyoos-ME hand-off views of the routed block
set build $::env(BUILD_DIR)
set views $build/views
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
file mkdir $views
read_db $build/6_final.odb

if {$corner eq "none"} {
    # Abstract, netlist and pins
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$top.v

    set out [open $views/$top.pins w]
    puts $out [format "%-16s %-7s %-5s %10s %10s" port dir layer x_um y_um]
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
            [[ord::get_db_block] getBTerms]] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out [format "%-16s %-7s %-5s %10.3f %10.3f" [$bterm getName] \
                    [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
                    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
    }
    close $out

    # Parasitics
    # The platform has one set of extraction rules, so both corners get the same network.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    foreach name {slow fast} {
        write_spef $views/${top}_$name.spef
    }
    exit
}

# Timing sessions
# Each corner's model is written in a session of its own, since with several loaded the
# fast view takes the slow clock-to-output. The shift SDC gets its own session as well.
set role [expr {$corner eq "fast" ? "fast" : "slow"}]
set libs [expr {$role eq "fast" ? $::env(LIBS_FAST) : $::env(LIBS_SLOW)}]
foreach lib [concat $libs $::env(SRAM_LIB)] {
    read_liberty $lib
}
set ::env(TIMING_ROLE) $role
set ::clock_tree_built 1

# The SDC is always read before the parasitics, since set_load on the supply ports
# crashes once a timing graph exists.
if {$corner eq "shift"} {
    source $::env(SDC_SHIFT)
    read_spef $views/${top}_$role.spef
    write_sdc -no_timestamp $views/${top}_shift.sdc
    exit
}

# Port drivers are left out of the model, because write_timing_model would add the
# driving cell's delay to every arc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source $::env(SDC_FUNC)
read_spef $views/${top}_$role.spef
write_sdc -no_timestamp $views/${top}_model_$corner.sdc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# Routed timing with drivers, and the functional SDC as the top reads it
# Dropping the timing graph, which avoids the crash on the supply ports, clears the SDC
# too. The SDC helper's record of referenced input delays must be cleared with it, or
# it refuses the second read.
sta::network_changed
set ::clock_arrival::referenced {}
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
source $::env(SDC_FUNC)
read_spef $views/${top}_$role.spef
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/${top}_func.sdc
}

foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]
    set tns 0.0
    foreach end $ends {
        set tns [expr {$tns + [get_property $end slack]}]
    }
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    puts [format "views: %s %s wns %.1f tns %.1f ps, %d failing" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [get_property [lindex $worst 0] slack] $tns \
        [llength $ends]]
}

foreach {clock patterns} {clk {fill_* instr_* result_* scan_in* scan_out*} cfg_clk csr_*} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means [lindex [dict keys $means] 0]]
    set port_registers {}
    foreach pin [concat \
            [get_fanout -from [get_ports $patterns -filter "direction == input"] -endpoints_only -flat] \
            [get_fanin -to [get_ports $patterns -filter "direction == output"] -startpoints_only -flat]] {
        foreach inst [get_cells -quiet -of_objects $pin] {
            dict set port_registers [get_full_name $inst] 1
        }
    }
    set times {}
    set port_worst 0.0
    dict for {pin corners} $pins {
        set time [lindex [dict values $corners] 0]
        lappend times $time
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
            set port_worst [expr {max($port_worst, abs($time - $mean))}]
        }
    }
    puts [format "views: %s %s mean latency %.1f ps, spread %.1f ps, port registers within %.1f ps of the mean" \
        $corner $clock [expr {$mean * 1e12}] \
        [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}] \
        [expr {$port_worst * 1e12}]]
}

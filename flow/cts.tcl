# Osoyoos-ME clock trees, post-tree repair and legalization
set build $::env(BUILD_DIR)
read_db $::env(PLACED_DB)

source flow/corners.tcl

# Both corners share one SDC, whose SRAM derate follows TIMING_ROLE. Its early factor is
# lowered to the fast corner's 0.85 here so that hold is never judged optimistically at FF.
# Reading the SDC again over a built timing graph crashes in set_load on the supply ports,
# so the graph is dropped first, and parasitics must be estimated again after.
proc read_constraints {} {
    sta::network_changed
    source $::env(SDC_FUNC)
    set_timing_derate -cell_delay -early 0.85 [get_lib_cells */$::env(SRAM)]
}
read_constraints
set_dont_use $::env(DONT_USE)

set ::figure_prefix cts
source flow/timing_figures.tcl

# Output port buffers
# The scan outputs leave straight from their last flops, so each output port that meets
# anything but a buffer gets one of its own at the pin.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set box [$bterm getBBox]
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
            -buffer_name port_buffer -net_name port_net
    }
}

# Scan enable tree
# The SDC holds scan_en by case analysis, and repair_design leaves a constant net alone,
# which kept some 7,900 scan enables on one port buffer. The case is lifted while the
# design is repaired, so that scan_en gets a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# SRAM clock pins off the tree
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM)} {
        set iterm [$inst findITerm clk]
        lappend srams $inst
        $iterm disconnect
    }
}

# Trunk from the west pin to the core centre
set clk_port [$block findBTerm clk]
set pin_box [[lindex [$clk_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set trunk_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_start [expr {[ord::dbu_to_microns [$pin_box xMax]] + 2.0}]
set trunk_end [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set trunk_count 3
set trunk_buffer BUFx16f_ASAP7_75t_L
# Each buffer goes in at the driver's side, so the sinks keep the net of the first one.
# Buffers and nets take different prefixes, since both get numbers from one counter and
# an instance that shares a net's name breaks the netlist and the SPEF.
set trunk_net [[$clk_port getNet] getName]
for {set i 0} {$i < $trunk_count} {incr i} {
    set x [expr {$trunk_start + $i * ($trunk_end - $trunk_start) / ($trunk_count - 1)}]
    set buffer [sta::sta_to_db_inst [insert_buffer -net $trunk_net -buffer_cell $trunk_buffer \
        -location [list $x $trunk_y] -buffer_name clk_trunk_buffer -net_name clk_trunk]]
    if {$i == 0} {
        set trunk_net [[[$buffer findITerm Y] getNet] getName]
    }
}

# Tree roots
# The builder takes only the nets it is given once a trunk exists: the trunk tap, every
# clock gate output and the cfg_clk pin net.
set roots [list $trunk_net [[[$block findBTerm cfg_clk] getNet] getName]]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        lappend roots [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "cts: [llength $roots] tree roots, [llength $gates] of them clock gates"

# Dummy loads are left out: with two corners loaded the builder finds no physical master
# for them (CTS-0118).
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -clk_nets [join $roots " "] -root_buf $clock_buffer \
    -buf_list [list $clock_buffer BUFx8_ASAP7_75t_L] -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from one level above the
# leaf buffer nearest that pin. The pin's 25 fF and the longer wire make that buffer
# slower than a leaf, so the SRAM lands near the flops and slightly ahead, which eases
# the 50 ps hold of its inputs.
proc tree_buffers {net} {
    set found {}
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack next]
        foreach load [$next getITerms] {
            set inst [$load getInst]
            if {[[$load getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
                lappend found $inst
                lappend stack [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc leaf_buffers {net} {
    set leaves {}
    foreach inst [tree_buffers $net] {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            set master [[$load getInst] getMaster]
            if {[$master getType] ne "CORE_SPACER" && ![string match BUF* [$master getName]] && \
                    [[$load getMTerm] getIoType] eq "INPUT"} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

set leaves [leaf_buffers [$block findNet $trunk_net]]
puts "cts: [llength $leaves] leaf buffers on $trunk_net"
foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest {}
    set best Inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set parent [[$nearest findITerm A] getNet]
    set driver [[$parent getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
    }
    set name [string map {. _ \\ {} [ _ ] _} [$sram getName]]_clock_buffer
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net

    # Just off the macro edge that holds the pin
    set width [[$buffer getMaster] getWidth]
    if {[$sram getOrient] in {MY R180}} {
        set place_x [expr {$pin_x + 1000}]
    } else {
        set place_x [expr {$pin_x - 1000 - $width}]
    }
    set place_y [expr {max([$core yMin], min([$core yMax] - 1080, $pin_y))}]
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clock from %s, leaf %s %.1f um away" [$sram getName] \
        [$parent getName] [$nearest getName] [ord::dbu_to_microns $best]]
}

# Legalize the tree
detailed_placement
write_db $build/5_1_tree.odb

# Clock gate balance
# The builder hangs each gate's clock pin high in the tree, and its registers then arrive
# 20 to 30 ps ahead of the rest. A buffer in front of the gate for every 18 ps early
# brings them back in line. OpenDB keeps the escapes of bus indices in instance names
# and the timer drops them, so names are compared without backslashes.
set ::clock_tree_built 1
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
set tree_mean [dict get $means slow]
set latency {}
dict for {pin times} $pins {
    dict set latency [string map {\\ {}} [get_full_name [$pin instance]]] [dict get $times slow]
}
set stage_delay 18e-12
foreach gate $gates {
    set times {}
    set gclk [[$gate findITerm GCLK] getNet]
    foreach net [concat [list $gclk] [lmap buffer [tree_buffers $gclk] {[$buffer findITerm Y] getNet}]] {
        foreach load [$net getITerms] {
            set inst_name [string map {\\ {}} [[$load getInst] getName]]
            if {[dict exists $latency $inst_name]} {
                lappend times [dict get $latency $inst_name]
            }
        }
    }
    if {![llength $times]} {
        continue
    }
    set gate_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {max(0, int(round(($tree_mean - $gate_mean) / $stage_delay)))}]
    puts [format "cts: gate %s, %d registers at %.1f ps against %.1f ps, %d buffers ahead" \
        [$gate getName] [llength $times] [expr {$gate_mean * 1e12}] [expr {$tree_mean * 1e12}] $count]
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -net [[[$gate findITerm CLK] getNet] getName] \
            -load_pins [get_pins "[$gate getName]/CLK"] -buffer_cell $clock_buffer \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clk_gate_delay_buffer -net_name clk_gate_delay
    }
}
detailed_placement

# Propagated clocks
# The SDC is read again once the tree stands, which refers the port budgets to the
# mean register clock arrival.
read_constraints
estimate_parasitics -placement
report_clock clk {fill_* instr_* result_* scan_in* scan_out*}
report_clock cfg_clk {csr_*}
lassign [::clock_arrival::measure clk] name pins means
foreach sram $srams {
    set pin [get_pins "[$sram getName]/clk"]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    puts [format "cts: %s clock at %.1f ps slow, %.1f ps fast, mean %.1f and %.1f ps" [$sram getName] \
        [expr {[dict get $arrival slow] * 1e12}] [expr {[dict get $arrival fast] * 1e12}] \
        [expr {[dict get $means slow] * 1e12}] [expr {[dict get $means fast] * 1e12}]]
}
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_corners "after the tree"

# Setup and hold at both corners
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 75 -verbose
repair_timing -hold -hold_margin 10 -max_utilization 75 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners "after repair"
report_clock clk {fill_* instr_* result_* scan_in* scan_out*}
report_clock cfg_clk {csr_*}

write_db $build/5_cts.odb

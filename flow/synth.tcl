# Osoyoos-ME synthesis, flat, ASAP7 at SS
yosys -import

set top $::env(TOP)
set build $::env(BUILD_DIR)
set units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]

# Kit cells and the SRAM as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_DFF_LIB) $::env(SRAM_LIB)] {
    read_liberty -lib -overwrite $lib
}

# Elaboration
read_slang -f rtl/files.f --top $top -G CAND_ROWS=$::env(CAND_ROWS) --keep-hierarchy \
    --ignore-assertions --threads $::env(THREADS) --blackboxed-module $::env(SRAM)
hierarchy -check -top $top

# For the unit report, keep two levels of instances (generate blocks aside) and flatten
# below them.
if {$units} {
    foreach module [tee -q -s result.string select -list-mod *] {
        if {![regexp "\\\$$top\\.(.*)\$" $module -> path]} {
            continue
        }
        set levels [lsearch -all -inline -not [split $path .] {g_*}]
        if {[llength $levels] <= 2} {
            setattr -mod -set keep_hierarchy 1 $module
        }
    }
}

# Generic synthesis
# The stock ABC pass inside synth maps to a generic library and is thrown away by the
# real mapping below, so it is left out.
synth -top $top -noabc -run :fine
synth -top $top -noabc -run fine:check
opt -purge
select -assert-none t:*DLATCH* t:\$dlatch*

# Register names
# Flops are named after their variable inside their own module, and only then flattened.
# Named in the flat design, a flop takes whichever alias of its net survives (often a
# parent's wire), while the crossing exceptions and the equivalence proofs look for the
# RTL name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
flatten
opt -purge

# Flops
set dont_use {}
foreach cell $::env(DONT_USE) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt
setundef -zero

# Logic mapping
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
    lappend liberty -liberty $lib
}
set constr_file $build/1_synth.abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
abc -script $::env(ABC_SCRIPT) -D $::env(ABC_DELAY_PS) {*}$liberty {*}$dont_use -constr $constr_file
splitnets
opt_clean -purge

# Ties and feedthroughs
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(BUFFER)

# Reports
check -assert -mapped
set stat [tee -q -s result.string stat {*}$liberty]
if {$units} {
    set unit_cells [dict create]
    set module ""
    foreach line [split $stat "\n"] {
        if {[regexp {^=== (\S+) ===$} $line -> module]} {
            continue
        }
        if {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> cells]} {
            regexp "\\\$$top\\.(.*)\$" $module -> module
            set unit [regsub -all {\[\d+\]} [string trimleft $module \\] {[*]}]
            dict update unit_cells $unit entry {
                lassign [expr {[info exists entry] ? $entry : {0 0}}] instances total
                set entry [list [incr instances] [incr total $cells]]
            }
            set module ""
        }
    }
    set out [open $build/1_synth_units.stat w]
    puts $out [format "%-36s %9s %9s" unit instances cells]
    foreach unit [lsort [dict keys $unit_cells]] {
        puts $out [format "%-36s %9d %9d" $unit {*}[dict get $unit_cells $unit]]
    }
    puts $out ""
    puts $out $stat
    close $out
    exit
}

proc count {args} {
    set names [string trim [tee -q -s result.string select -list {*}$args]]
    if {$names eq ""} {
        return 0
    }
    return [llength [split $names "\n"]]
}

set cells [count t:*_ASAP7_75t_*]
set buffers [count t:BUFx*_ASAP7_75t_* t:HB*_ASAP7_75t_*]
set inverters [count t:INVx*_ASAP7_75t_*]
set ties [count t:TIE*_ASAP7_75t_*]
set flops [count t:DFF*_ASAP7_75t_*]
set clock_gates [count t:ICG*_ASAP7_75t_*]
set srams [count t:$::env(SRAM)]
regexp {Chip area for (?:top )?module '\\?[^']*': *([0-9.]+)} $stat -> area

set out [open $build/1_synth.stat w]
puts $out "cells $cells"
puts $out "cells_without_buffers [expr {$cells - $buffers - $ties}]"
puts $out "buffers $buffers"
puts $out "inverters $inverters"
puts $out "ties $ties"
puts $out "flops $flops"
puts $out "clock_gates $clock_gates"
puts $out "srams $srams"
puts $out "cell_area_um2 $area"
puts $out "cand_rows $::env(CAND_ROWS)"
puts $out ""
puts $out $stat
close $out

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v

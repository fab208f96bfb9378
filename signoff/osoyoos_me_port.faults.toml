# Own checks on release 1.3 (release 1.2 with the register-port mend), each failing on a defect planted
# in a copy of the project. The layout faults damage the part's final database in place and
# run only with --release, as for the earlier releases. Each names the part's check target,
# which gives the check the part's database, chain record, copy and bounds.

[[fault]]
name = "port_1188_reset_unreset_result_queue"
patch = "tests/faults/unreset_result_queue_port.patch"
command = "make port-check-1188-reset"
says = "X: result_valid"

[[fault]]
name = "port_1188_scan_enable_tied_low"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/tie_scan_enable.py build/register_port/1188/6_final.odb"
command = "make port-check-1188-scan"
says = "MISMATCH chain"
needs = ["build/register_port/1188/6_final.odb"]
release = true

[[fault]]
name = "port_1188_scan_record_lengthened"
build = "python3 tests/cases/checks/lengthen_chain.py build/register_port/1188/6_final.chains"
command = "make port-check-1188-scan"
says = "check-scan: FAIL, chain 0 disagrees with build/register_port/1188/6_final.chains"
needs = ["build/register_port/1188/6_final.odb"]
release = true

[[fault]]
name = "port_1188_util_slvt_everywhere"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/swap_flavor.py L,R SL build/register_port/1188/6_final.odb"
command = "make port-check-1188-util"
says = "check-util: FAIL, SLVT share"
needs = ["build/register_port/1188/6_final.odb"]
release = true

[[fault]]
name = "port_1188_fanout_clone_merged"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/merge_clone.py build/register_port/1188/6_final.odb"
command = "make port-check-1188-fanout"
says = "check-fanout: FAIL, worst fanout"
needs = ["build/register_port/1188/6_final.odb"]
release = true

[[fault]]
name = "port_1188_stages_argmin_rvt"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/slow_argmin.py build/register_port/1188/6_final.odb"
command = "make port-check-1188-stages"
says = "check-stages: FAIL, spread"
needs = ["build/register_port/1188/6_final.odb"]
release = true

[[fault]]
name = "port_1188_leakage_all_slvt"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/swap_flavor.py R,L SL build/register_port/1188/6_final.odb"
command = "make port-check-1188-leakage"
says = "check-leakage: FAIL, standard-cell leakage"
needs = ["build/register_port/1188/6_final.odb", "build/register_port/1188/views/osoyoos_me_slow.spef"]
release = true

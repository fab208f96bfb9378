# Own checks on release 2.0, the 1.3 GHz grade, each failing on a defect planted in a copy
# of the project. The layout faults damage the grade's final database in place and run
# only with --release, as for the earlier releases. Each names the grade's check target,
# which gives the check the grade's database, chain record, copy, period and bound.

[[fault]]
name = "grade_reset_unreset_result_queue"
patch = "tests/faults/unreset_result_queue_grade.patch"
command = "make grade-check-reset"
says = "X: result_valid"

[[fault]]
name = "grade_scan_enable_tied_low"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/tie_scan_enable.py build/grade_1300/recovery/6_final.odb"
command = "make grade-check-scan"
says = "MISMATCH chain"
needs = ["build/grade_1300/recovery/6_final.odb"]
release = true

[[fault]]
name = "grade_scan_record_lengthened"
build = "python3 tests/cases/checks/lengthen_chain.py build/grade_1300/recovery/6_final.chains"
command = "make grade-check-scan"
says = "check-scan: FAIL, chain 0 disagrees with build/grade_1300/recovery/6_final.chains"
needs = ["build/grade_1300/recovery/6_final.odb"]
release = true

[[fault]]
name = "grade_util_slvt_everywhere"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/swap_flavor.py L,R SL build/grade_1300/recovery/6_final.odb"
command = "make grade-check-util"
says = "check-util: FAIL, SLVT share"
needs = ["build/grade_1300/recovery/6_final.odb"]
release = true

[[fault]]
name = "grade_fanout_clone_merged"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/merge_clone.py build/grade_1300/recovery/6_final.odb"
command = "make grade-check-fanout"
says = "check-fanout: FAIL, worst fanout"
needs = ["build/grade_1300/recovery/6_final.odb"]
release = true

[[fault]]
name = "grade_stages_argmin_rvt"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/slow_argmin.py build/grade_1300/recovery/6_final.odb"
command = "make grade-check-stages"
says = "check-stages: FAIL, spread"
needs = ["build/grade_1300/recovery/6_final.odb"]
release = true

[[fault]]
name = "grade_leakage_all_slvt"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/swap_flavor.py R,L SL build/grade_1300/recovery/6_final.odb"
command = "make grade-check-leakage"
says = "check-leakage: FAIL, standard-cell leakage"
needs = ["build/grade_1300/recovery/6_final.odb", "build/grade_1300/recovery/views/osoyoos_me_slow.spef"]
release = true

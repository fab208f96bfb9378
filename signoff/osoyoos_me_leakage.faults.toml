# Own checks on release 1.2, each failing on a defect planted in a copy of the project
# The layout faults damage the swapped database in place and run only with --release,
# as for the earlier releases.

[[fault]]
name = "leakage_swaps_undone"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/swap_flavor.py R L build/leakage_recovery/6_final.odb"
command = "make check-leakage CHECK_ODB=build/leakage_recovery/6_final.odb LEAKAGE_SPEF=build/leakage_recovery/views/osoyoos_me_slow.spef"
says = "check-leakage: FAIL, standard-cell leakage"
needs = ["build/leakage_recovery/6_final.odb", "build/leakage_recovery/views/osoyoos_me_slow.spef"]
release = true

[[fault]]
name = "leakage_critical_slvt_swapped"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/swap_flavor.py SL R build/leakage_recovery/6_final.odb"
command = "make leakage-report"
says = "compare-timing: FAIL"
needs = ["build/leakage_recovery/6_final.odb", "build/clamp_flags/6_final.odb", "build/clamp_flags/views/osoyoos_me_slow.spef"]
release = true

[[fault]]
name = "leakage_reset_unreset_result_queue"
patch = "tests/faults/unreset_result_queue_clamp.patch"
command = "make check-reset CHECK_COPY=build/clamp_flags/src"
says = "X: result_valid"

[[fault]]
name = "leakage_scan_enable_tied_low"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/tie_scan_enable.py build/leakage_recovery/6_final.odb"
command = "make check-scan CHECK_ODB=build/leakage_recovery/6_final.odb CHECK_CHAINS=build/leakage_recovery/6_final.chains"
says = "MISMATCH chain"
needs = ["build/leakage_recovery/6_final.odb"]
release = true

[[fault]]
name = "leakage_util_slvt_everywhere"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/swap_flavor.py L,R SL build/leakage_recovery/6_final.odb"
command = "make check-util CHECK_ODB=build/leakage_recovery/6_final.odb"
says = "check-util: FAIL, SLVT share"
needs = ["build/leakage_recovery/6_final.odb"]
release = true

[[fault]]
name = "leakage_fanout_clone_merged"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/merge_clone.py build/leakage_recovery/6_final.odb"
command = "make check-fanout CHECK_ODB=build/leakage_recovery/6_final.odb"
says = "check-fanout: FAIL, worst fanout"
needs = ["build/leakage_recovery/6_final.odb"]
release = true

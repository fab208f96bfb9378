# Own checks, each failing on a defect planted in a copy of the project
# The layout faults damage a built database in place. They list it under needs, since
# large built files are not copied otherwise, and run only with --release, since CI has
# no routed database. check-floorplan is run with -o, so that make never rebuilds the
# placement in the copy.

[[fault]]
name = "reset_unreset_result_queue"
patch = "tests/faults/unreset_result_queue.patch"
command = "make check-reset"
says = "X: result_valid"

[[fault]]
name = "scan_enable_tied_low"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/tie_scan_enable.py build/flow/6_final.odb"
command = "make check-scan CHECK_ODB=build/flow/6_final.odb"
says = "MISMATCH chain"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "scan_record_lengthened"
build = "python3 tests/cases/checks/lengthen_chain.py build/flow/4_place.chains"
command = "make check-scan CHECK_ODB=build/flow/6_final.odb"
says = "check-scan: FAIL, chain 0 disagrees with build/flow/4_place.chains"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "util_slvt_everywhere"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/swap_to_slvt.py build/flow/6_final.odb"
command = "make check-util CHECK_ODB=build/flow/6_final.odb"
says = "check-util: FAIL, SLVT share"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "fanout_clone_merged"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/merge_clone.py build/flow/6_final.odb"
command = "make check-fanout CHECK_ODB=build/flow/6_final.odb"
says = "check-fanout: FAIL, worst fanout"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "stages_argmin_rvt"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/slow_argmin.py build/flow/6_final.odb"
command = "make check-stages CHECK_ODB=build/flow/6_final.odb STAGES_OPTIONS=--propagated"
says = "check-stages: FAIL, spread"
needs = ["build/flow/6_final.odb"]
release = true

[[fault]]
name = "floorplan_wide_outline"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/widen_outline.py build/flow/4_place.odb"
command = "make check-floorplan -o build/flow/4_place.odb PHYSICAL_THREADS=4"
says = "check: FAIL outline"
needs = ["build/flow/4_place.odb", "build/flow/2_floorplan.odb"]
release = true

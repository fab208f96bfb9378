# Own checks on release 1.1, each failing on a defect planted in a copy of the project
# The layout faults damage the patched database in place and run only with --release,
# as for release 1.0.

[[fault]]
name = "clamp_release_rtl_changed"
patch = "tests/faults/release_rtl_changed.patch"
command = "make clamp-source"
says = "clamp-source: FAIL, eco/clamp_flags/rtl.patch does not apply exactly"

[[fault]]
name = "clamp_reset_unreset_result_queue"
patch = "tests/faults/unreset_result_queue_clamp.patch"
command = "make check-reset CHECK_COPY=build/clamp_flags/src"
says = "X: result_valid"

[[fault]]
name = "clamp_scan_enable_tied_low"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/tie_scan_enable.py build/clamp_flags/6_final.odb"
command = "make check-scan CHECK_ODB=build/clamp_flags/6_final.odb CHECK_CHAINS=build/clamp_flags/6_final.chains"
says = "MISMATCH chain"
needs = ["build/clamp_flags/6_final.odb"]
release = true

[[fault]]
name = "clamp_scan_record_lengthened"
build = "python3 tests/cases/checks/lengthen_chain.py build/clamp_flags/6_final.chains"
command = "make check-scan CHECK_ODB=build/clamp_flags/6_final.odb CHECK_CHAINS=build/clamp_flags/6_final.chains"
says = "check-scan: FAIL, chain 0 disagrees with build/clamp_flags/6_final.chains"
needs = ["build/clamp_flags/6_final.odb"]
release = true

[[fault]]
name = "clamp_util_slvt_everywhere"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/swap_to_slvt.py build/clamp_flags/6_final.odb"
command = "make check-util CHECK_ODB=build/clamp_flags/6_final.odb"
says = "check-util: FAIL, SLVT share"
needs = ["build/clamp_flags/6_final.odb"]
release = true

[[fault]]
name = "clamp_fanout_clone_merged"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/merge_clone.py build/clamp_flags/6_final.odb"
command = "make check-fanout CHECK_ODB=build/clamp_flags/6_final.odb"
says = "check-fanout: FAIL, worst fanout"
needs = ["build/clamp_flags/6_final.odb"]
release = true

[[fault]]
name = "clamp_stages_argmin_rvt"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/slow_argmin.py build/clamp_flags/6_final.odb"
command = "make check-stages CHECK_ODB=build/clamp_flags/6_final.odb STAGES_OPTIONS=--propagated"
says = "check-stages: FAIL, spread"
needs = ["build/clamp_flags/6_final.odb"]
release = true

[[fault]]
name = "clamp_patch_cell_far"
build = "openroad -python -no_init -no_splash -exit -threads 4 tests/faults/move_patch_cell.py build/clamp_flags/6_final.odb"
command = "make check-patch CHECK_ODB=build/clamp_flags/6_final.odb"
says = "check-patch: FAIL, "
needs = ["build/clamp_flags/6_final.odb", "build/flow/6_final.odb"]
release = true

# Osoyoos-ME leakage by cell class and Vt flavor

.PHONY: check-leakage check-leakage-selftest check-leakage-placed-selftest

LEAKAGE_SPEF ?=
# Half of release 1.1's 0.619 mW (doc/plan.rst, Release 1.2 change)
LEAKAGE_MAX_SS_MW ?= 0.310

# The FF list takes every view that the unpacking rule makes, and the check reads the
# corner's unique views only, which backend.mk names after this file is read.
LEAKAGE_LIBS = $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST) $(SRAM_LIB)
LEAKAGE = LIBS_FAST='$(LIBS_FAST_UNIQUE)' $(CHECK_PYTHON) signoff/checks/check_leakage.py

check-leakage: $(LEAKAGE_LIBS)
	$(LEAKAGE) $(CHECK_ODB) --spef '$(LEAKAGE_SPEF)' --max-ss-mw '$(LEAKAGE_MAX_SS_MW)'

# Release 1.1 as routed, which must fail the bound. It needs a routed database and its
# SPEF, so it stays out of checks-selftest.
LEAKAGE_SELFTEST_ODB ?= build/clamp_flags/6_final.odb
LEAKAGE_SELFTEST_SPEF ?= build/clamp_flags/views/osoyoos_me_slow.spef
LEAKAGE_SAYS := standard-cell leakage [0-9.]+ mW at SS, above [0-9.]+ mW$$

check-leakage-selftest: $(LEAKAGE_LIBS)
	$(call expect_fail,check-leakage,$(LEAKAGE) $(LEAKAGE_SELFTEST_ODB) --spef '$(LEAKAGE_SELFTEST_SPEF)' \
		--max-ss-mw '$(LEAKAGE_MAX_SS_MW)' --work leakage-selftest,$(LEAKAGE_SAYS))

# The same on the placed database that CI builds, all LVT, without parasitics
check-leakage-placed-selftest: $(LEAKAGE_LIBS)
	$(call expect_fail,check-leakage,$(LEAKAGE) $(BUILD_DIR)/4_place.odb --placed \
		--max-ss-mw '$(LEAKAGE_MAX_SS_MW)' --work leakage-placed-selftest,$(LEAKAGE_SAYS),check-leakage-placed-selftest)


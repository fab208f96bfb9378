# Osoyoos-ME project checks, included by the main Makefile

.PHONY: checks checks-selftest check-reset check-scan check-util check-fanout check-stages \
	check-reset-selftest check-scan-selftest check-util-selftest check-fanout-selftest \
	check-stages-selftest

CHECKS_DIR ?= build/checks
CHECK_ODB ?= $(BUILD_DIR)/5_repair.odb
CHECK_PYTHON ?= $(or $(PYTHON),python3)
CHECK_OPENROAD ?= $(or $(OPENROAD),openroad)
STAGES_OPTIONS ?=
export CHECKS_DIR

# The checks read the flow's database but never rebuild it, so a missing one fails the check.
checks: check-reset check-scan check-util check-fanout check-stages

check-reset:
	$(CHECK_PYTHON) signoff/checks/check_reset.py

check-scan:
	$(CHECK_PYTHON) signoff/checks/check_scan.py $(CHECK_ODB)

check-util:
	$(CHECK_PYTHON) signoff/checks/check_util.py $(CHECK_ODB)

check-fanout:
	$(CHECK_PYTHON) signoff/checks/check_fanout.py $(CHECK_ODB)

check-stages:
	$(CHECK_PYTHON) signoff/checks/check_stages.py $(CHECK_ODB) $(STAGES_OPTIONS)

# Self-tests on bad inputs
# Each check must fail on its bad input, and for the reason given, not because it could
# not run.
define expect_fail
	@mkdir -p $(CHECKS_DIR)
	@if $(2) > $(CHECKS_DIR)/$(1)-selftest.log 2>&1; then \
		cat $(CHECKS_DIR)/$(1)-selftest.log; \
		echo "$(1)-selftest: FAIL, the check passed on a bad input"; exit 1; \
	fi
	@if ! grep -Eq '^$(1): FAIL, $(3)' $(CHECKS_DIR)/$(1)-selftest.log; then \
		tail -n 20 $(CHECKS_DIR)/$(1)-selftest.log; \
		echo "$(1)-selftest: FAIL, the check failed for another reason"; exit 1; \
	fi
	@grep '^$(1): FAIL' $(CHECKS_DIR)/$(1)-selftest.log
	@echo "$(1)-selftest: PASS, failed on the bad input as it should"
endef

CASES_DIR := $(CHECKS_DIR)/cases

$(CASES_DIR)/%.odb: tests/cases/checks/make_cases.py
	@mkdir -p $(@D)
	$(CHECK_OPENROAD) -python -no_init -no_splash -threads 2 -exit $< $(@D) $* > $(@D)/$*.log 2>&1 \
		|| { tail -n 20 $(@D)/$*.log; exit 1; }

checks-selftest: check-reset-selftest check-scan-selftest check-util-selftest \
	check-fanout-selftest check-stages-selftest

check-reset-selftest:
	$(call expect_fail,check-reset,$(CHECK_PYTHON) signoff/checks/check_reset.py \
		--work reset-selftest rtl/me_reset_sync.sv tests/cases/checks/reset_unreset_ready.sv,[1-9][0-9]* X or Z)

# The good chains must pass first, so that the failure on the broken ones is the bench's.
check-scan-selftest: $(CASES_DIR)/scan_good.odb $(CASES_DIR)/scan_broken.odb
	$(CHECK_PYTHON) signoff/checks/check_scan.py $(CASES_DIR)/scan_good.odb --work scan-good \
		> $(CHECKS_DIR)/check-scan-good.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/check-scan-good.log; exit 1; }
	$(call expect_fail,check-scan,$(CHECK_PYTHON) signoff/checks/check_scan.py \
		$(CASES_DIR)/scan_broken.odb --work scan-selftest,[1-9][0-9]* mismatches)

check-util-selftest: $(CASES_DIR)/util_overfull.odb
	$(call expect_fail,check-util,$(CHECK_PYTHON) signoff/checks/check_util.py $<,utilization)

check-fanout-selftest: $(CASES_DIR)/fanout_wide.odb
	$(call expect_fail,check-fanout,$(CHECK_PYTHON) signoff/checks/check_fanout.py $<,worst fanout)

check-stages-selftest: $(CASES_DIR)/stages_skewed.odb
	$(call expect_fail,check-stages,$(CHECK_PYTHON) signoff/checks/check_stages.py $< \
		--sdc tests/cases/checks/stages_skewed.sdc,spread)

# Osoyoos-ME project checks, included by the main Makefile

.PHONY: checks checks-selftest check-reset check-scan check-util check-patch check-fanout check-stages \
	check-reset-selftest check-scan-selftest check-scan-record-selftest check-util-selftest \
	check-util-slvt-selftest check-fanout-selftest check-stages-selftest

CHECKS_DIR ?= build/checks
CHECK_ODB ?= $(BUILD_DIR)/5_repair.odb
CHECK_PYTHON ?= $(or $(PYTHON),python3)
CHECK_OPENROAD ?= $(or $(OPENROAD),openroad)
STAGES_OPTIONS ?=
export CHECKS_DIR

# The checks read the flow's database but never rebuild it, so a missing one fails the check.
checks: check-reset check-scan check-util check-fanout check-stages

# A copy of the project can stand in for its RTL, and the chain record is placement's,
# since no later stage of the flow restitches the chains.
CHECK_COPY ?= .
CHECK_CHAINS ?= $(dir $(CHECK_ODB))4_place.chains

check-reset:
	$(CHECK_PYTHON) signoff/checks/check_reset.py --copy $(CHECK_COPY)

check-scan:
	$(CHECK_PYTHON) signoff/checks/check_scan.py $(CHECK_ODB) --record $(CHECK_CHAINS)

check-util:
	$(CHECK_PYTHON) signoff/checks/check_util.py $(CHECK_ODB)

# The functional patch against release 1.0, its base
PATCH_BASE ?= build/flow/6_final.odb

check-patch:
	$(CHECK_PYTHON) signoff/checks/check_patch.py $(PATCH_BASE) $(CHECK_ODB)

check-fanout:
	$(CHECK_PYTHON) signoff/checks/check_fanout.py $(CHECK_ODB)

check-stages:
	$(CHECK_PYTHON) signoff/checks/check_stages.py $(CHECK_ODB) $(STAGES_OPTIONS)

# Self-tests on bad inputs
# Each check must fail on its bad input, and for the reason given, not because it could
# not run. The optional fourth argument names a further self-test of the same check.
define expect_fail
	@mkdir -p $(CHECKS_DIR)
	@if $(2) > $(CHECKS_DIR)/$(or $(4),$(1)-selftest).log 2>&1; then \
		cat $(CHECKS_DIR)/$(or $(4),$(1)-selftest).log; \
		echo "$(or $(4),$(1)-selftest): FAIL, the check passed on a bad input"; exit 1; \
	fi
	@if ! grep -Eq '^$(1): FAIL, $(3)' $(CHECKS_DIR)/$(or $(4),$(1)-selftest).log; then \
		tail -n 20 $(CHECKS_DIR)/$(or $(4),$(1)-selftest).log; \
		echo "$(or $(4),$(1)-selftest): FAIL, the check failed for another reason"; exit 1; \
	fi
	@grep '^$(1): FAIL' $(CHECKS_DIR)/$(or $(4),$(1)-selftest).log
	@echo "$(or $(4),$(1)-selftest): PASS, failed on the bad input as it should"
endef

CASES_DIR := $(CHECKS_DIR)/cases

$(CASES_DIR)/%.odb: tests/cases/checks/make_cases.py
	@mkdir -p $(@D)
	$(CHECK_OPENROAD) -python -no_init -no_splash -threads 2 -exit $< $(@D) $* > $(@D)/$*.log 2>&1 \
		|| { tail -n 20 $(@D)/$*.log; exit 1; }

checks-selftest: check-reset-selftest check-scan-selftest check-scan-record-selftest \
	check-util-selftest check-util-slvt-selftest check-fanout-selftest check-stages-selftest

check-reset-selftest:
	$(call expect_fail,check-reset,$(CHECK_PYTHON) signoff/checks/check_reset.py \
		--work reset-selftest rtl/me_reset_sync.sv tests/cases/checks/reset_unreset_ready.sv,[1-9][0-9]* X or Z)

# The good chains must pass first, so that the failure on the broken ones is the bench's.
check-scan-selftest: $(CASES_DIR)/scan_good.odb $(CASES_DIR)/scan_broken.odb
	$(CHECK_PYTHON) signoff/checks/check_scan.py $(CASES_DIR)/scan_good.odb --work scan-good \
		> $(CHECKS_DIR)/check-scan-good.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/check-scan-good.log; exit 1; }
	$(call expect_fail,check-scan,$(CHECK_PYTHON) signoff/checks/check_scan.py \
		$(CASES_DIR)/scan_broken.odb --work scan-selftest,[1-9][0-9]* mismatches)

# Sound chains, first with chain 5 one register longer in the record, then with none
LONG_RECORD_SAYS := chain 5 disagrees with [^ ]*/scan_long_record.chains .*length 3 against 4
NO_RECORD_SAYS := no chain record [^ ]*/scan_no_record.chains
check-scan-record-selftest: $(CASES_DIR)/scan_long_record.odb $(CASES_DIR)/scan_no_record.odb
	$(call expect_fail,check-scan,$(CHECK_PYTHON) signoff/checks/check_scan.py \
		$(CASES_DIR)/scan_long_record.odb --work scan-record-selftest,$(LONG_RECORD_SAYS),check-scan-record-selftest)
	$(call expect_fail,check-scan,$(CHECK_PYTHON) signoff/checks/check_scan.py \
		$(CASES_DIR)/scan_no_record.odb --work scan-record-selftest,$(NO_RECORD_SAYS),check-scan-no-record-selftest)

UTIL_SAYS := utilization [0-9.]+% of the core, above 65%$$
SLVT_SAYS := SLVT share [0-9.]+% of cells, above 35%$$
check-util-selftest: $(CASES_DIR)/util_overfull.odb
	$(call expect_fail,check-util,$(CHECK_PYTHON) signoff/checks/check_util.py $<,$(UTIL_SAYS))

check-util-slvt-selftest: $(CASES_DIR)/util_slvt.odb
	$(call expect_fail,check-util,$(CHECK_PYTHON) signoff/checks/check_util.py $<,$(SLVT_SAYS),check-util-slvt-selftest)

check-fanout-selftest: $(CASES_DIR)/fanout_wide.odb
	$(call expect_fail,check-fanout,$(CHECK_PYTHON) signoff/checks/check_fanout.py $<,worst fanout)

check-stages-selftest: $(CASES_DIR)/stages_skewed.odb
	$(call expect_fail,check-stages,$(CHECK_PYTHON) signoff/checks/check_stages.py $< \
		--sdc tests/cases/checks/stages_skewed.sdc,spread)
-include signoff/checks/leakage.mk

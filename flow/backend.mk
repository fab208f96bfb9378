# Osoyoos-ME back end, placed database to GDS, views and sign-off

.PHONY: cts route eco finish gds views signoff

BACKEND_THREADS := 8
KLAYOUT ?= klayout
SIGNOFF_RUN_OUT ?= build/signoff/$(TOP)
SIGNOFF_FLAGS ?=
export KLAYOUT

# The kit's FF SIMPLE RVT view is one file under two names, so it is read once.
LIBS_FAST_UNIQUE = $(filter-out %_nldm_250407.lib,$(LIBS_FAST))
# The placement stages end with repair and legalization.
PLACED_DB ?= $(BUILD_DIR)/5_repair.odb
BACKEND_TCL = THREADS=$(BACKEND_THREADS) LIBS_FAST='$(LIBS_FAST_UNIQUE)' PLACED_DB=$(PLACED_DB) \
	$(OPENROAD) -no_init -no_splash -threads $(BACKEND_THREADS) -exit
BACKEND_SETTINGS = TOP=$(TOP) SRAM=$(SRAM) DONT_USE='$(DONT_USE)' \
	OPENROAD_VERSION='$(shell $(OPENROAD) -version 2>/dev/null)'
BACKEND_TIMING = flow/corners.tcl $(LIBS_SLOW) $(LIBS_FAST_UNIQUE) $(SRAM_LIB) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SHARED)

# Logged step, as for the physical stages
define backend_step
	@echo "$(1): running"
	@/usr/bin/time -f '%e s, peak %M kB' -o $(BUILD_DIR)/$(1).time env $(2) > $(BUILD_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -h '^\(cts\|route\|eco\|finish\|stream\|views\):' $(BUILD_DIR)/$(1).log; \
	echo "$(1): $$(tail -n 1 $(BUILD_DIR)/$(1).time), exit $$status"; \
	if [ $$status -ne 0 ]; then tail -n 30 $(BUILD_DIR)/$(1).log; exit $$status; fi
endef

# Clock trees and post-tree repair
$(BUILD_DIR)/5_cts.hash: flow/cts.tcl flow/timing_figures.tcl $(BACKEND_TIMING) $(PLACED_DB) FORCE
	$(call input_hash,$(BACKEND_SETTINGS))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.hash
	$(call backend_step,5_cts,$(BACKEND_TCL) flow/cts.tcl)

cts: $(BUILD_DIR)/5_cts.odb

# Global route, repair, fill and detailed route
$(BUILD_DIR)/6_route.hash: flow/route.tcl flow/timing_figures.tcl $(BACKEND_TIMING) $(BUILD_DIR)/5_cts.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS))

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/6_route.hash
	$(call backend_step,6_route,$(BACKEND_TCL) flow/route.tcl)

route: $(BUILD_DIR)/6_route.odb

# Timing ECO on the routed database, in an extraction session and a repair session
$(BUILD_DIR)/6_eco.hash: flow/eco.tcl flow/timing_figures.tcl $(BACKEND_TIMING) $(BUILD_DIR)/6_route.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS))

$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/6_eco.hash
	$(call backend_step,6_eco_extract,ECO_SESSION=extract $(BACKEND_TCL) flow/eco.tcl)
	$(call backend_step,6_eco,ECO_SESSION=repair $(BACKEND_TCL) flow/eco.tcl)

eco: $(BUILD_DIR)/6_eco.odb

# Final database, DEF, netlist and GDS
FINAL_FILES = $(addprefix $(BUILD_DIR)/6_final,.odb .def .v .gds)

$(BUILD_DIR)/6_final.hash: flow/finish.tcl flow/stream.py $(SC_GDS) $(BUILD_DIR)/6_eco.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS) KLAYOUT_VERSION='$(shell $(KLAYOUT) -v 2>/dev/null)')

$(FINAL_FILES) &: $(BUILD_DIR)/6_final.hash
	$(call backend_step,6_final,$(BACKEND_TCL) flow/finish.tcl)

finish gds: $(FINAL_FILES)

# Hand-off views
# One session writes the abstract, netlist, pin table and parasitics, one more each
# writes a corner's timing model, and one more each a mode's SDC.
.PHONY: views-commit check-views check-views-selftest

VIEWS_THREADS ?= 4
VIEWS_DIR := views
VIEW_FILES = $(addprefix $(BUILD_DIR)/views/$(TOP),.lef .v .pins .pin_order _slow.spef _fast.spef \
	_slow.lib _fast.lib _func.sdc _shift.sdc)
COMMITTED_VIEWS = $(addprefix $(TOP),.lef .pins _slow.lib _fast.lib _func.sdc _shift.sdc)
VIEWS_TCL = THREADS=$(VIEWS_THREADS) LIBS_FAST='$(LIBS_FAST_UNIQUE)' POWER_SOURCES=$(POWER_SOURCES) \
	$(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# The feed points enter by content only, since their own rule would build them again
# from the power grid's database.
$(BUILD_DIR)/7_views.hash: flow/handoff.tcl flow/pin_order.txt $(BACKEND_TIMING) $(BUILD_DIR)/6_final.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS) POWER_SOURCES='$(shell sha256sum $(POWER_SOURCES))')

$(VIEW_FILES) &: $(BUILD_DIR)/7_views.hash
	@rm -rf $(BUILD_DIR)/views
	$(call backend_step,7_views_physical,VIEW_SESSION=physical $(VIEWS_TCL) flow/handoff.tcl)
	$(call backend_step,7_views_slow,VIEW_SESSION=slow $(VIEWS_TCL) flow/handoff.tcl)
	$(call backend_step,7_views_fast,VIEW_SESSION=fast $(VIEWS_TCL) flow/handoff.tcl)
	$(call backend_step,7_views_func,VIEW_SESSION=func $(VIEWS_TCL) flow/handoff.tcl)
	$(call backend_step,7_views_shift,VIEW_SESSION=shift $(VIEWS_TCL) flow/handoff.tcl)
	@ln -s ../6_final.gds $(BUILD_DIR)/views/$(TOP).gds

views: $(VIEW_FILES)
	@echo "views: $(BUILD_DIR)/views, with the GDS linked from $(BUILD_DIR)/6_final.gds"

# Committed copies of the views that the integrator reads
views-commit: $(VIEW_FILES)
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(BUILD_DIR)/views/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/

# Integrator's read
# Each mode's session must print its PASS line, so that a crash or an early exit fails.
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_VIEWS_WORK ?= $(BUILD_DIR)/check_views
READ_VIEWS = VIEWS_DIR=$(CHECK_VIEWS_DIR) WORK_DIR=$(CHECK_VIEWS_WORK) LIBS_FAST='$(LIBS_FAST_UNIQUE)' \
	$(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/read_views.tcl

check-views: $(LIBS_SLOW) $(LIBS_FAST_UNIQUE)
	@mkdir -p $(CHECK_VIEWS_WORK)
	@status=0; \
	for mode in func shift; do \
		VIEW_MODE=$$mode $(READ_VIEWS) > $(CHECK_VIEWS_WORK)/$$mode.log 2>&1 || status=1; \
		grep '^check-views:' $(CHECK_VIEWS_WORK)/$$mode.log; \
		grep -q '^check-views: PASS' $(CHECK_VIEWS_WORK)/$$mode.log || status=1; \
		if [ $$status -ne 0 ]; then grep -v '^check-views:' $(CHECK_VIEWS_WORK)/$$mode.log | tail -n 20; exit $$status; fi; \
	done

# The check must fail on views whose LEF lacks a pin, and for that reason.
MISSING_PIN_VIEWS = $(CHECK_VIEWS_WORK)/missing_pin

check-views-selftest: $(LIBS_SLOW) $(LIBS_FAST_UNIQUE)
	@rm -rf $(MISSING_PIN_VIEWS)
	@mkdir -p $(MISSING_PIN_VIEWS)
	@cp $(addprefix $(CHECK_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(MISSING_PIN_VIEWS)/
	@sed -i '/^  PIN fill_valid$$/,/^  END fill_valid$$/d' $(MISSING_PIN_VIEWS)/$(TOP).lef
	@if grep -q 'PIN fill_valid$$' $(MISSING_PIN_VIEWS)/$(TOP).lef; then \
		echo "check-views-selftest: FAIL, fill_valid could not be taken out of the LEF"; exit 1; fi
	@if $(MAKE) --no-print-directory check-views CHECK_VIEWS_DIR=$(MISSING_PIN_VIEWS) \
			CHECK_VIEWS_WORK=$(MISSING_PIN_VIEWS)/work > $(CHECK_VIEWS_WORK)/selftest.log 2>&1; then \
		cat $(CHECK_VIEWS_WORK)/selftest.log; \
		echo "check-views-selftest: FAIL, the check passed on a LEF without fill_valid"; exit 1; fi
	@if ! grep -q '^check-views: FAIL, pin fill_valid' $(CHECK_VIEWS_WORK)/selftest.log; then \
		tail -n 20 $(CHECK_VIEWS_WORK)/selftest.log; \
		echo "check-views-selftest: FAIL, the check failed for another reason"; exit 1; fi
	@grep -m 1 '^check-views: FAIL' $(CHECK_VIEWS_WORK)/selftest.log
	@echo "check-views-selftest: PASS, failed on the LEF without fill_valid as it should"

# Sign-off
# Both the sign-off run and the project's own checks always run, and the target fails
# if either does.
signoff: $(FINAL_FILES) $(VIEW_FILES)
	@status=0; \
	/usr/bin/time -f '%e s, peak %M kB' -o $(BUILD_DIR)/8_signoff.time \
		$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_RUN_OUT) $(SIGNOFF_FLAGS) || status=$$?; \
	echo "8_signoff: $$(tail -n 1 $(BUILD_DIR)/8_signoff.time)"; \
	/usr/bin/time -f '%e s, peak %M kB' -o $(BUILD_DIR)/8_checks.time \
		$(MAKE) --no-print-directory check-reset check-scan check-util check-fanout check-stages \
		CHECK_ODB=$(BUILD_DIR)/6_final.odb STAGES_OPTIONS=--propagated || status=$$?; \
	echo "8_checks: $$(tail -n 1 $(BUILD_DIR)/8_checks.time)"; \
	exit $$status

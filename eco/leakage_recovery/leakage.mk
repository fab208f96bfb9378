# Osoyoos-ME release 1.2: leakage recovery by threshold-voltage swap on the routed release 1.1

.PHONY: leakage-swap leakage-finish leakage-views leakage-views-commit leakage-report \
	leakage-analysis leakage-compare-db leakage-compare-db-selftest leakage-vt-layers \
	leakage-pictures leakage-lock compare-timing-selftest signoff-leakage leakage-compare-views \
	compare-lib-selftest

LEAK := eco/leakage_recovery
LEAK_DIR := build/leakage_recovery
LEAK_THREADS := 8
LEAK_CONFIG := signoff/osoyoos_me_leakage.toml
LEAK_SIGNOFF_OUT ?= build/signoff/osoyoos_me_leakage

# Modes and corners as sign-off times them, a session each
LEAK_VIEWS_TIMING := func_slow func_fast shift_slow shift_fast

# Guard band in ps, from the plan (Release 1.2 change)
LEAK_GUARD_PS := 10

# Cells tried one at a time after the rounds
LEAK_SINGLE_LIMIT := 2000

LEAK_START := $(CLAMP_DIR)/6_final.odb
LEAK_SPEF := $(CLAMP_DIR)/views/$(TOP)_slow.spef

define leak_step
	@echo "$(1): running"
	@mkdir -p $(LEAK_DIR)
	@/usr/bin/time -f '%e s, peak %M kB' -o $(LEAK_DIR)/$(1).time env $(2) > $(LEAK_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -h '^\(swap\|report\|finish\|stream\|views\):' $(LEAK_DIR)/$(1).log; \
	echo "$(1): $$(tail -n 1 $(LEAK_DIR)/$(1).time), exit $$status"; \
	if [ $$status -ne 0 ]; then tail -n 30 $(LEAK_DIR)/$(1).log; exit $$status; fi
endef

LEAK_TCL = THREADS=$(LEAK_THREADS) LIBS_FAST='$(LIBS_FAST_UNIQUE)' $(OPENROAD) -no_init -no_splash \
	-threads $(LEAK_THREADS) -exit

# Swap
# The routed release 1.1 and its extracted parasitics, which the swap leaves valid, since
# no wire changes.
$(LEAK_DIR)/6_swap.hash: $(LEAK)/swap.tcl $(LEAK)/scenes.tcl $(LEAK)/report.tcl $(BACKEND_TIMING) $(LEAK_START) $(LEAK_SPEF) FORCE
	$(call input_hash,$(BACKEND_SETTINGS) LEAK_GUARD_PS=$(LEAK_GUARD_PS) LEAK_SINGLE_LIMIT=$(LEAK_SINGLE_LIMIT))

# The func session chooses the swaps, and the shift session applies them to the same start
# and swaps back what shift mode can't take.
LEAK_SWAP_ENV = BUILD_DIR=$(LEAK_DIR) START_DB=$(LEAK_START) SPEF=$(LEAK_SPEF) GUARD_PS=$(LEAK_GUARD_PS) \
	SINGLE_LIMIT=$(LEAK_SINGLE_LIMIT) \
	SWAP_LIST=$(LEAK_DIR)/swaps_func.tsv

$(LEAK_DIR)/6_swap.odb $(LEAK_DIR)/swaps_shift.tsv $(LEAK_DIR)/reach.tsv &: $(LEAK_DIR)/6_swap.hash
	$(call leak_timing,$(LEAK_START),start)
	$(call leak_step,6_swap_func,$(LEAK_SWAP_ENV) SWAP_MODE=func $(LEAK_TCL) $(LEAK)/swap.tcl)
	$(call leak_step,6_swap_shift,$(LEAK_SWAP_ENV) SWAP_MODE=shift OUT_DB=$(LEAK_DIR)/6_swap.odb \
		$(LEAK_TCL) $(LEAK)/swap.tcl)

# Repair
# The swap sessions read each SDC once, before the swaps, but the SDC picks the port
# budgets' reference register by the clock arrivals, which the swapped flops move. Repair
# sessions read the swapped database and the SDC afresh, one mode at one corner as
# sign-off times it, and swap back what that timing can't take, against the same bounds
# as make leakage-report. A swap back moves the arrivals again, so rounds go on until one
# swaps nothing back. The result is written where the release's finish script reads it.
LEAK_REPAIR_ROUNDS := 3
LEAK_REPAIR_DIR := $(LEAK_DIR)/repair

$(LEAK_DIR)/6_eco.hash: $(LEAK)/swap.tcl $(LEAK)/scenes.tcl $(LEAK_DIR)/6_swap.odb $(LEAK_DIR)/swaps_shift.tsv \
		$(addprefix $(LEAK_DIR)/timing/start_,$(addsuffix .tsv,$(LEAK_VIEWS_TIMING))) FORCE
	$(call input_hash,$(BACKEND_SETTINGS) LEAK_GUARD_PS=$(LEAK_GUARD_PS) LEAK_REPAIR_ROUNDS=$(LEAK_REPAIR_ROUNDS))

$(LEAK_DIR)/6_eco.odb $(LEAK_DIR)/swaps_final.tsv &: $(LEAK_DIR)/6_eco.hash
	@rm -rf $(LEAK_REPAIR_DIR) && mkdir -p $(LEAK_REPAIR_DIR)
	@cp $(LEAK_DIR)/6_swap.odb $(LEAK_REPAIR_DIR)/0.odb
	@cp $(LEAK_DIR)/swaps_shift.tsv $(LEAK_REPAIR_DIR)/0.tsv
	@step=0; settled=0; \
	for round in $$(seq $(LEAK_REPAIR_ROUNDS)); do \
		before=$$(wc -l < $(LEAK_REPAIR_DIR)/$$step.tsv); \
		for view in $(LEAK_VIEWS_TIMING); do \
			next=$$((step + 1)); \
			log=$(LEAK_REPAIR_DIR)/$$next.$$view.log; \
			BUILD_DIR=$(LEAK_REPAIR_DIR) START_DB=$(LEAK_REPAIR_DIR)/$$step.odb SPEF=$(LEAK_SPEF) \
				GUARD_PS=$(LEAK_GUARD_PS) SWAP_MODE=$${view%_*} REPAIR_CORNER=$${view#*_} \
				START_BOUNDS=$(LEAK_DIR)/timing/start_$$view.tsv SWAP_LIST=$(LEAK_REPAIR_DIR)/$$step.tsv \
				OUT_DB=$(LEAK_REPAIR_DIR)/$$next.odb \
				$(LEAK_TCL) $(LEAK)/swap.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
			mv $(LEAK_REPAIR_DIR)/swaps_$$view.tsv $(LEAK_REPAIR_DIR)/$$next.tsv; \
			grep '^swap: \(unmended\|[0-9]* cells swapped back\|.* end \)' $$log | sed "s/^swap:/swap: round $$round $$view:/"; \
			rm $(LEAK_REPAIR_DIR)/$$step.odb; \
			step=$$next; \
		done; \
		if [ $$(wc -l < $(LEAK_REPAIR_DIR)/$$step.tsv) -eq $$before ]; then settled=1; break; fi; \
	done; \
	if [ $$settled -ne 1 ]; then echo "swap: repair still swapping back after $(LEAK_REPAIR_ROUNDS) rounds"; exit 1; fi; \
	mv $(LEAK_REPAIR_DIR)/$$step.odb $(LEAK_DIR)/6_eco.odb; \
	cp $(LEAK_REPAIR_DIR)/$$step.tsv $(LEAK_DIR)/swaps_final.tsv; \
	echo "swap: repair settled, $$(($$(wc -l < $(LEAK_DIR)/swaps_final.tsv) - 1)) cells swapped to RVT"

leakage-swap: $(LEAK_DIR)/6_eco.odb

# Final database, DEF, netlist and GDS by the release's script, and release 1.1's chain
# record, since a swap restitches nothing
LEAK_FINAL_FILES = $(addprefix $(LEAK_DIR)/6_final,.odb .def .v .gds .chains)

$(LEAK_DIR)/6_final.hash: flow/finish.tcl flow/stream.py $(SC_GDS) $(LEAK_DIR)/6_eco.odb \
		$(CLAMP_DIR)/6_final.chains FORCE
	$(call input_hash,$(BACKEND_SETTINGS) KLAYOUT_VERSION='$(shell $(KLAYOUT) -v 2>/dev/null)')

$(LEAK_FINAL_FILES) &: $(LEAK_DIR)/6_final.hash
	$(call leak_step,6_final,BUILD_DIR=$(LEAK_DIR) $(LEAK_TCL) flow/finish.tcl)
	@cp $(CLAMP_DIR)/6_final.chains $(LEAK_DIR)/6_final.chains

leakage-finish: $(LEAK_FINAL_FILES)

# Hand-off views of release 1.2
LEAK_VIEWS_DIR := $(LEAK)/views
LEAK_VIEW_FILES = $(subst $(BUILD_DIR)/,$(LEAK_DIR)/,$(VIEW_FILES))

$(LEAK_DIR)/7_views.hash: flow/handoff.tcl flow/pin_order.txt $(BACKEND_TIMING) $(LEAK_DIR)/6_final.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS) POWER_SOURCES='$(shell sha256sum $(POWER_SOURCES))')

$(LEAK_VIEW_FILES) &: $(LEAK_DIR)/7_views.hash
	@rm -rf $(LEAK_DIR)/views
	$(call leak_step,7_views_physical,BUILD_DIR=$(LEAK_DIR) VIEW_SESSION=physical $(VIEWS_TCL) flow/handoff.tcl)
	$(call leak_step,7_views_slow,BUILD_DIR=$(LEAK_DIR) VIEW_SESSION=slow $(VIEWS_TCL) flow/handoff.tcl)
	$(call leak_step,7_views_fast,BUILD_DIR=$(LEAK_DIR) VIEW_SESSION=fast $(VIEWS_TCL) flow/handoff.tcl)
	$(call leak_step,7_views_func,BUILD_DIR=$(LEAK_DIR) VIEW_SESSION=func $(VIEWS_TCL) flow/handoff.tcl)
	$(call leak_step,7_views_shift,BUILD_DIR=$(LEAK_DIR) VIEW_SESSION=shift $(VIEWS_TCL) flow/handoff.tcl)
	@ln -s ../6_final.gds $(LEAK_DIR)/views/$(TOP).gds

leakage-views: $(LEAK_VIEW_FILES)

leakage-views-commit: $(LEAK_VIEW_FILES)
	@mkdir -p $(LEAK_VIEWS_DIR)
	cp $(addprefix $(LEAK_DIR)/views/,$(COMMITTED_VIEWS)) $(LEAK_VIEWS_DIR)/

# Timing of both releases, a session for each mode and corner
# Every endpoint of release 1.2 must stay above the guard band, or above its release 1.1
# slack where that was already under it. Release 1.1 is timed with the swap, and the
# swapped database afresh on every call, so that a damaged one is judged too. The target
# has no prerequisite that could start a build.
LEAK_REPORT_TCL = THREADS=4 LIBS_FAST='$(LIBS_FAST_UNIQUE)' GUARD_PS=$(LEAK_GUARD_PS) SPEF=$(LEAK_SPEF) \
	$(OPENROAD) -no_init -no_splash -threads 4 -exit

define leak_timing
	@mkdir -p $(LEAK_DIR)/timing
	@for view in $(LEAK_VIEWS_TIMING); do \
		REPORT_DB=$(1) REPORT_MODE=$${view%_*} REPORT_CORNER=$${view#*_} \
			REPORT_OUT=$(LEAK_DIR)/timing/$(2)_$$view $(LEAK_REPORT_TCL) $(LEAK)/report.tcl \
			> $(LEAK_DIR)/timing/$(2)_$$view.log 2>&1 || { tail -n 20 $(LEAK_DIR)/timing/$(2)_$$view.log; exit 1; }; \
		grep '^report:' $(LEAK_DIR)/timing/$(2)_$$view.log | sed 's/^report:/report: $(2)/'; \
	done
endef

leakage-report: $(LIBS_SLOW) $(LIBS_FAST_UNIQUE)
	$(call leak_timing,$(LEAK_DIR)/6_final.odb,end)
	$(PYTHON) $(LEAK)/compare_timing.py --guard $(LEAK_GUARD_PS) --pending signoff/pending \
		--start $(addprefix $(LEAK_DIR)/timing/start_,$(addsuffix .tsv,$(LEAK_VIEWS_TIMING))) \
		--end $(addprefix $(LEAK_DIR)/timing/end_,$(addsuffix .tsv,$(LEAK_VIEWS_TIMING)))

# The configuration and the lock, as CI runs them
LEAK_LOCK_OUT ?= build/ci/so_leakage

leakage-lock:
	$(SIGNOFF) run $(LEAK_CONFIG) --only lock --out $(LEAK_LOCK_OUT)

# A drop of one endpoint under its start slack must fail the comparison.
compare-timing-selftest:
	$(call expect_fail,compare-timing,$(PYTHON) $(LEAK)/compare_timing.py --guard 10 \
		--start tests/cases/leakage/start_func_slow.tsv --end tests/cases/leakage/end_func_slow.tsv,1 of 3 endpoints near the guard band are under their bounds and not listed)

# Reach at each corner, for the plan
# The leakage of release 1.1 and of a copy with every candidate in RVT, per instance, and
# the candidates' slack and added delay from the swap. The check's bound is set above any
# figure, since only its tables are wanted here.
$(LEAK_DIR)/all_rvt.odb: $(LEAK)/all_rvt.py $(LEAK_START)
	@mkdir -p $(@D)
	$(OPENROAD) -python -no_init -no_splash -threads 2 -exit $< $(LEAK_START) $@

leakage-analysis: $(LEAK_DIR)/reach.tsv $(LEAK_DIR)/all_rvt.odb $(LEAKAGE_LIBS)
	CHECKS_DIR=$(LEAK_DIR)/analysis $(LEAKAGE) $(LEAK_START) --spef $(LEAK_SPEF) --max-ss-mw 1000 --work start
	CHECKS_DIR=$(LEAK_DIR)/analysis $(LEAKAGE) $(LEAK_DIR)/all_rvt.odb --spef $(LEAK_SPEF) --max-ss-mw 1000 --work all_rvt
	$(PYTHON) $(LEAK)/guard_band.py --signoff $(CLAMP_SIGNOFF_OUT) $(LEAK_DIR)/start_swap_func.tsv
	$(PYTHON) $(LEAK)/expect.py --guard $(LEAK_GUARD_PS) $(LEAK_DIR)/reach.tsv \
		$(LEAK_DIR)/analysis/start/leakage.tsv $(LEAK_DIR)/analysis/all_rvt/leakage.tsv

# Release 1.2 against release 1.1, and the same against a copy with every candidate in RVT,
# which must fail
LEAK_COMPARE_DB = $(OPENROAD) -python -no_init -no_splash -threads 2 -exit $(LEAK)/compare_db.py $(LEAK_START)

leakage-compare-db:
	$(LEAK_COMPARE_DB) $(LEAK_DIR)/6_final.odb $(LEAK_DIR)/swaps_final.tsv

leakage-compare-db-selftest: $(LEAK_DIR)/all_rvt.odb
	$(call expect_fail,compare-db,$(LEAK_COMPARE_DB) $< $(LEAK_DIR)/swaps_final.tsv,[0-9]+ differences beyond the swap list)

# Release 1.2's committed views against release 1.1's: the LEF and pin table must be
# byte-equal; the SDC differences and the Liberty figures' changes are printed.
CLAMP_VIEWS_DIR := eco/clamp_flags/views

leakage-compare-views:
	cmp $(CLAMP_VIEWS_DIR)/$(TOP).lef $(LEAK_VIEWS_DIR)/$(TOP).lef
	cmp $(CLAMP_VIEWS_DIR)/$(TOP).pins $(LEAK_VIEWS_DIR)/$(TOP).pins
	@for mode in func shift; do \
		echo "compare-views: $(TOP)_$$mode.sdc, $$(diff $(CLAMP_VIEWS_DIR)/$(TOP)_$$mode.sdc \
			$(LEAK_VIEWS_DIR)/$(TOP)_$$mode.sdc | grep -c '^>') lines differ"; \
	done
	@for corner in slow fast; do \
		$(PYTHON) $(LEAK)/compare_lib.py $(CLAMP_VIEWS_DIR)/$(TOP)_$$corner.lib $(LEAK_VIEWS_DIR)/$(TOP)_$$corner.lib || exit 1; \
	done

# A view cut short must fail the comparison.
compare-lib-selftest:
	@mkdir -p $(CHECKS_DIR)
	head -n 200 $(CLAMP_VIEWS_DIR)/$(TOP)_slow.lib > $(CHECKS_DIR)/truncated.lib
	$(call expect_fail,compare-lib,$(PYTHON) $(LEAK)/compare_lib.py $(CLAMP_VIEWS_DIR)/$(TOP)_slow.lib \
		$(CHECKS_DIR)/truncated.lib,.* ends inside a group or holds no figure)

# Threshold-voltage layers of the kit's twins
leakage-vt-layers:
	$(PYTHON_EXE) $(LEAK)/vt_layers.py

# Picture of the flavors, for runs/
$(LEAK_DIR)/flavors.png: $(LEAK)/flavor_png.py $(LEAK_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -python -no_init -no_splash -threads 4 -exit \
		$(LEAK)/flavor_png.py $(LEAK_DIR)/6_final.odb $@

runs/flavors.png: $(LEAK_DIR)/flavors.png
	convert $< -resize 640x -colors 64 $@

leakage-pictures: runs/flavors.png

# Sign-off of release 1.2
# It runs after release 1.1's in make signoff, with the project's own
# checks on the swapped database.
LEAK_CHECK_VARS = CHECK_ODB=$(LEAK_DIR)/6_final.odb CHECK_CHAINS=$(LEAK_DIR)/6_final.chains \
	CHECK_COPY=$(CLAMP_SRC) CHECKS_DIR=build/checks/leakage_recovery STAGES_OPTIONS=--propagated \
	LEAKAGE_SPEF=$(LEAK_DIR)/views/$(TOP)_slow.spef

signoff-leakage: $(LEAK_FINAL_FILES) $(LEAK_VIEW_FILES) $(CLAMP_FINAL_FILES)
	@status=0; \
	/usr/bin/time -f '%e s, peak %M kB' -o $(LEAK_DIR)/8_signoff.time \
		$(SIGNOFF) run $(LEAK_CONFIG) --out $(LEAK_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=$$?; \
	echo "leakage 8_signoff: $$(tail -n 1 $(LEAK_DIR)/8_signoff.time)"; \
	/usr/bin/time -f '%e s, peak %M kB' -o $(LEAK_DIR)/8_checks.time \
		$(MAKE) --no-print-directory leakage-report leakage-compare-db check-reset check-scan check-util check-fanout \
		check-stages check-leakage $(LEAK_CHECK_VARS) || status=$$?; \
	echo "leakage 8_checks: $$(tail -n 1 $(LEAK_DIR)/8_checks.time)"; \
	exit $$status

signoff: signoff-leakage

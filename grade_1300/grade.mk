# Osoyoos-ME release 2.0: the 1.3 GHz speed grade, built from synthesis in a folder of its own
#
# The source is release 1.1's patched copy, with the grade's own RTL patches on top when
# there are any. The stages run the release's flow scripts unchanged, through their
# settings: the build folder, the ABC target and the grade's SDC. The outline, SRAM places
# and pins come from flow/floorplan.tcl and flow/floorplan.py as for every release, so the
# pin table is release 1.2's.

.PHONY: grade-source grade-synth grade-floorplan grade-place grade-repair grade-report \
	grade-cts grade-route grade-eco grade-finish grade-out grade-views grade-views-commit grade-measure

GRADE := grade_1300
GRADE_DIR ?= build/grade_1300
GRADE_SRC := $(GRADE_DIR)/src
GRADE_SDC_FUNC := $(GRADE)/constraints/osoyoos_me_func.sdc
GRADE_SDC_SHIFT := $(GRADE)/constraints/osoyoos_me_shift.sdc
GRADE_SDC_SHARED := $(GRADE)/constraints/osoyoos_me_crossings.tcl constraints/osoyoos_me_queries.tcl \
	constraints/osoyoos_me_environment.tcl
GRADE_THREADS := 8

# ABC's delay target: the period less the setup uncertainty and about 90 ps of an LVT
# flop's clock-to-output and setup at SS, as for release 1.0 (769.2 - 25 - 90)
GRADE_ABC_DELAY_PS ?= 654

# ABC's script: release 1.0's, with the choice mapping (&dch) replaced by SOP balancing
# (&if -g) and delay-aware resynthesis (&synch2) ahead of the mapper. With release 1.0's
# script the netlist comes out the same at 654 ps as at 725 ps, since the mapper already
# misses both, with a 19-gate OR chain at 779 ps in ABC's own estimate; with this one the
# chain is balanced and the estimate is 696 ps, for 2.6% more cell area (runs/grade_1300.rst).
GRADE_ABC_SCRIPT ?= +strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&st;&if,-g;&synch2;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p

# env takes the last of two settings of a name, so the build folder is given once, by
# each command.
GRADE_ENV = SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) THREADS=$(GRADE_THREADS) \
	LIBS_FAST='$(LIBS_FAST_UNIQUE)'
GRADE_TCL = BUILD_DIR=$(GRADE_DIR) $(GRADE_ENV) $(OPENROAD) -no_init -no_splash -threads $(GRADE_THREADS) -exit
GRADE_PY = BUILD_DIR=$(GRADE_DIR) $(GRADE_ENV) $(OPENROAD) -python -no_init -no_splash -threads $(GRADE_THREADS) -exit
GRADE_TIMING = $(VIEWS) flow/corners.tcl $(LIBS_FAST_UNIQUE) $(GRADE_SDC_FUNC) $(GRADE_SDC_SHIFT) \
	$(GRADE_SDC_SHARED)

# Logged step in the grade's folder
define grade_step
	@echo "grade $(1): running"
	@/usr/bin/time -f '%e s, peak %M kB' -o $(GRADE_DIR)/$(1).time env $(2) > $(GRADE_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -h '^\(floorplan\|pdn\|scan\|clone\|place\|repair\|check\|cts\|route\|eco\|finish\|stream\|views\|measure\):' \
		$(GRADE_DIR)/$(1).log; \
	echo "grade $(1): $$(tail -n 1 $(GRADE_DIR)/$(1).time), exit $$status"; \
	if [ $$status -ne 0 ]; then tail -n 30 $(GRADE_DIR)/$(1).log; exit $$status; fi
endef

# Source: release 1.1's patched copy and the grade's patches
# A grade patch must apply exactly, as release 1.1's do. The copy's file sums are the
# stamp, so later stages rerun only when its content changes.
GRADE_PATCHES := $(sort $(wildcard $(GRADE)/*.patch))

$(GRADE_DIR)/0_source.hash: $(CLAMP_DIR)/0_source.sums $(GRADE_PATCHES) FORCE
	$(call input_hash,PATCH_VERSION='$(shell patch --version | head -n 1)')

$(GRADE_DIR)/0_source.sums: $(GRADE_DIR)/0_source.hash
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cd $(CLAMP_SRC) && tar -c $(CLAMP_COPY) | tar -x -C $(CURDIR)/$(GRADE_SRC)
	@for file in $(GRADE_PATCHES); do \
		log=$(GRADE_DIR)/0_source_$$(basename $$file .patch).log; \
		if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) \
				-i $(CURDIR)/$$file > $$log 2>&1 || grep -Eq 'offset|fuzz|FAILED|rej' $$log; then \
			cat $$log; echo "grade-source: FAIL, $$file does not apply exactly to release 1.1's copy"; \
			exit 1; \
		fi; \
		echo "grade-source: $$file applied, $$(grep -c '^patching file' $$log) files"; \
	done
	@cd $(GRADE_SRC) && find $(CLAMP_COPY) -type f | LC_ALL=C sort | xargs sha256sum > $(CURDIR)/$@.tmp
	@mv $@.tmp $@

grade-source: $(GRADE_DIR)/0_source.sums

# Synthesis of the copy by the release's script at the grade's ABC target
GRADE_SYNTH_SETTINGS = TOP=$(TOP) CAND_ROWS=$(CAND_ROWS) SYNTH_VT='$(SYNTH_VT)' \
	DONT_USE='$(DONT_USE)' ABC_DELAY_PS=$(GRADE_ABC_DELAY_PS) ABC_SCRIPT='$(GRADE_ABC_SCRIPT)' \
	ABC_DRIVER=$(ABC_DRIVER) ABC_LOAD_FF=$(ABC_LOAD_FF) TIE_HI='$(TIE_HI)' TIE_LO='$(TIE_LO)' \
	BUFFER='$(BUFFER)' YOSYS_VERSION='$(shell $(YOSYS) -V)'
GRADE_SYNTH_ENV = BUILD_DIR=$(CURDIR)/$(GRADE_DIR) SYNTH_LIBS='$(abspath $(SYNTH_LIBS))' \
	SYNTH_DFF_LIB=$(abspath $(SYNTH_DFF_LIB)) SRAM_LIB=$(abspath $(SRAM_LIB)) \
	ABC_DELAY_PS=$(GRADE_ABC_DELAY_PS) ABC_SCRIPT='$(GRADE_ABC_SCRIPT)' THREADS=$(GRADE_THREADS)

$(GRADE_DIR)/1_synth.hash: flow/synth.tcl $(GRADE_DIR)/0_source.sums $(SYNTH_LIBS) $(SYNTH_DFF_LIB) \
		$(SRAM_LIB) FORCE
	$(call input_hash,$(GRADE_SYNTH_SETTINGS))

$(GRADE_DIR)/1_synth.v $(GRADE_DIR)/1_synth.stat &: $(GRADE_DIR)/1_synth.hash
	cd $(GRADE_SRC) && env $(GRADE_SYNTH_ENV) /usr/bin/time -f '%e s, peak %M kB' -o ../1_synth.time \
		$(YOSYS) -q -l ../1_synth.log -c $(CURDIR)/flow/synth.tcl
	@echo "grade 1_synth: $$(tail -n 1 $(GRADE_DIR)/1_synth.time)"
	@sed -n '1,/^$$/p' $(GRADE_DIR)/1_synth.stat

grade-synth: $(GRADE_DIR)/1_synth.v

# Floorplan and power grid by the release's scripts: the same outline, SRAMs and pins
$(GRADE_DIR)/2_floorplan.hash: flow/floorplan.tcl flow/floorplan.py flow/pin_order.txt \
		$(GRADE_DIR)/1_synth.v FORCE
	$(call input_hash,$(PHYSICAL_SETTINGS))

$(GRADE_DIR)/2_floorplan.odb: $(GRADE_DIR)/2_floorplan.hash
	$(call grade_step,2_1_floorplan,$(GRADE_TCL) flow/floorplan.tcl)
	$(call grade_step,2_2_floorplan,$(GRADE_PY) flow/floorplan.py)

$(GRADE_DIR)/3_pdn.hash: flow/pdn.tcl $(GRADE_DIR)/2_floorplan.odb FORCE
	$(call input_hash,$(PHYSICAL_SETTINGS))

$(GRADE_DIR)/3_pdn.odb: $(GRADE_DIR)/3_pdn.hash
	$(call grade_step,3_pdn,$(GRADE_TCL) flow/pdn.tcl)

grade-floorplan: $(GRADE_DIR)/3_pdn.odb

# Scan swap, global placement, cloning and chains
$(GRADE_DIR)/4_place.hash: flow/scan_swap.py flow/place.tcl flow/clone.py flow/scan_stitch.py \
		$(GRADE_TIMING) $(GRADE_DIR)/3_pdn.odb FORCE
	$(call input_hash,$(PHYSICAL_SETTINGS) CLONE_FANOUT=$(CLONE_FANOUT))

$(GRADE_DIR)/4_place.odb $(GRADE_DIR)/4_place.chains &: $(GRADE_DIR)/4_place.hash
	$(call grade_step,4_1_scan_swap,$(GRADE_PY) flow/scan_swap.py)
	$(call grade_step,4_2_global_place,$(GRADE_TCL) flow/place.tcl)
	$(call grade_step,4_3_clone,$(GRADE_PY) flow/clone.py)
	$(call grade_step,4_4_scan_stitch,$(GRADE_PY) flow/scan_stitch.py)

grade-place: $(GRADE_DIR)/4_place.odb

# Repair and detailed placement, and placed timing at SS
$(GRADE_DIR)/5_repair.hash: flow/repair.tcl $(GRADE_TIMING) $(GRADE_DIR)/4_place.odb FORCE
	$(call input_hash,$(PHYSICAL_SETTINGS))

$(GRADE_DIR)/5_repair.odb: $(GRADE_DIR)/5_repair.hash
	$(call grade_step,5_repair,$(GRADE_TCL) flow/repair.tcl)

grade-repair: $(GRADE_DIR)/5_repair.odb

$(GRADE_DIR)/5_report.txt: flow/report_placed.tcl $(GRADE_TIMING) $(GRADE_DIR)/5_repair.odb
	$(call grade_step,5_report,$(GRADE_TCL) flow/report_placed.tcl)

grade-report: $(GRADE_DIR)/5_report.txt

# Clock trees, route, timing ECO and final database
GRADE_PLACED_DB ?= $(GRADE_DIR)/5_repair.odb
GRADE_BACKEND_TIMING = flow/corners.tcl flow/timing_figures.tcl $(LIBS_SLOW) $(LIBS_FAST_UNIQUE) $(SRAM_LIB) \
	$(GRADE_SDC_FUNC) $(GRADE_SDC_SHIFT) $(GRADE_SDC_SHARED)

$(GRADE_DIR)/5_cts.hash: flow/cts.tcl $(GRADE_BACKEND_TIMING) $(GRADE_PLACED_DB) FORCE
	$(call input_hash,$(BACKEND_SETTINGS))

$(GRADE_DIR)/5_cts.odb: $(GRADE_DIR)/5_cts.hash
	$(call grade_step,5_cts,PLACED_DB=$(GRADE_PLACED_DB) $(GRADE_TCL) flow/cts.tcl)

grade-cts: $(GRADE_DIR)/5_cts.odb

$(GRADE_DIR)/6_route.hash: flow/route.tcl $(GRADE_BACKEND_TIMING) $(GRADE_DIR)/5_cts.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS))

$(GRADE_DIR)/6_route.odb: $(GRADE_DIR)/6_route.hash
	$(call grade_step,6_route,$(GRADE_TCL) flow/route.tcl)

grade-route: $(GRADE_DIR)/6_route.odb

$(GRADE_DIR)/6_eco.hash: flow/eco.tcl $(GRADE_BACKEND_TIMING) $(GRADE_DIR)/6_route.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS))

$(GRADE_DIR)/6_eco.odb: $(GRADE_DIR)/6_eco.hash
	$(call grade_step,6_eco_extract,ECO_SESSION=extract $(GRADE_TCL) flow/eco.tcl)
	$(call grade_step,6_eco,ECO_SESSION=repair $(GRADE_TCL) flow/eco.tcl)

grade-eco: $(GRADE_DIR)/6_eco.odb

GRADE_FINAL_FILES = $(addprefix $(GRADE_DIR)/6_final,.odb .def .v .gds .chains)

$(GRADE_DIR)/6_final.hash: flow/finish.tcl flow/stream.py $(SC_GDS) $(GRADE_DIR)/6_eco.odb \
		$(GRADE_DIR)/4_place.chains FORCE
	$(call input_hash,$(BACKEND_SETTINGS) KLAYOUT_VERSION='$(shell $(KLAYOUT) -v 2>/dev/null)')

$(GRADE_FINAL_FILES) &: $(GRADE_DIR)/6_final.hash
	$(call grade_step,6_final,$(GRADE_TCL) flow/finish.tcl)
	@cp $(GRADE_DIR)/4_place.chains $(GRADE_DIR)/6_final.chains

grade-finish: $(GRADE_FINAL_FILES)

# Parasitics of the timing-closed database, from the release's hand-off script
GRADE_CLOSED_SPEF := $(GRADE_DIR)/views/$(TOP)_slow.spef

$(GRADE_DIR)/7_closed.hash: flow/handoff.tcl $(GRADE_DIR)/6_final.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS))

$(GRADE_CLOSED_SPEF): $(GRADE_DIR)/7_closed.hash
	@rm -rf $(GRADE_DIR)/views
	$(call grade_step,7_closed_physical,BUILD_DIR=$(GRADE_DIR) VIEW_SESSION=physical $(GRADE_VIEWS_TCL) flow/handoff.tcl)

# Leakage recovery: release 1.2's swap and repair rules, run on the grade's database
# LVT cells go to their RVT twins wherever every endpoint keeps the 10 ps guard band,
# with each mode timed at each corner as sign-off times it. The rules are release 1.2's,
# given the grade's folder, start, parasitics and SDC, and the grade's script folder, where
# swap.tcl reads release 1.2's with a tolerance of 0.001 ps on endpoints that start under
# the guard band (grade_1300/recovery/swap.tcl says why). They run in a folder of their own,
# whose later rules (release 1.2's finish and views) are not used, and their result is
# copied where the grade's finish reads it, only when its content changes.
GRADE_SWAP_DIR := $(GRADE_DIR)/swap
GRADE_RECOVERY := $(GRADE_DIR)/recovery
GRADE_RECOVERY_MAKE = $(MAKE) --no-print-directory LEAK=$(GRADE)/recovery LEAK_DIR=$(GRADE_SWAP_DIR) \
	LEAK_START=$(GRADE_DIR)/6_final.odb \
	LEAK_SPEF=$(GRADE_CLOSED_SPEF) SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) \
	SDC_SHARED='$(GRADE_SDC_SHARED)'

.PHONY: grade-recovery
$(GRADE_RECOVERY)/6_eco.odb: $(GRADE_DIR)/6_final.odb $(GRADE_CLOSED_SPEF) FORCE
	$(GRADE_RECOVERY_MAKE) $(GRADE_SWAP_DIR)/6_eco.odb
	@mkdir -p $(@D)
	@cmp -s $(GRADE_SWAP_DIR)/6_eco.odb $@ || cp $(GRADE_SWAP_DIR)/6_eco.odb $@

grade-recovery: $(GRADE_RECOVERY)/6_eco.odb

# Final database of release 2.0, by the release's finish script, and its chain record
GRADE_OUT_FILES = $(addprefix $(GRADE_RECOVERY)/6_final,.odb .def .v .gds .chains)

$(GRADE_RECOVERY)/6_final.hash: flow/finish.tcl flow/stream.py $(SC_GDS) $(GRADE_RECOVERY)/6_eco.odb \
		$(GRADE_DIR)/4_place.chains FORCE
	$(call input_hash,$(BACKEND_SETTINGS) KLAYOUT_VERSION='$(shell $(KLAYOUT) -v 2>/dev/null)')

$(GRADE_OUT_FILES) &: $(GRADE_RECOVERY)/6_final.hash
	$(call grade_step,8_final,BUILD_DIR=$(GRADE_RECOVERY) $(GRADE_ENV) $(OPENROAD) -no_init -no_splash \
		-threads $(GRADE_THREADS) -exit flow/finish.tcl)
	@cp $(GRADE_DIR)/4_place.chains $(GRADE_RECOVERY)/6_final.chains

grade-out: $(GRADE_OUT_FILES)

# Hand-off views of release 2.0, with the grade's own bump feed points
GRADE_POWER := signoff/osoyoos_me_1300.power.toml
GRADE_VIEWS_DIR := $(GRADE)/views
GRADE_VIEW_FILES = $(subst $(BUILD_DIR)/,$(GRADE_RECOVERY)/,$(VIEW_FILES))
GRADE_VIEWS_TCL = $(GRADE_ENV) THREADS=$(VIEWS_THREADS) POWER_SOURCES=$(GRADE_POWER) \
	$(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

$(GRADE_POWER): flow/bumps.py $(GRADE_DIR)/3_pdn.odb
	$(OPENROAD) -python -no_init -no_splash -threads 1 -exit flow/bumps.py $(GRADE_DIR)/3_pdn.odb $@

$(GRADE_RECOVERY)/7_views.hash: flow/handoff.tcl flow/pin_order.txt $(GRADE_BACKEND_TIMING) \
		$(GRADE_RECOVERY)/6_final.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS) POWER_SOURCES='$(shell sha256sum $(GRADE_POWER))')

$(GRADE_VIEW_FILES) &: $(GRADE_RECOVERY)/7_views.hash
	@rm -rf $(GRADE_RECOVERY)/views
	$(call grade_step,9_views_physical,BUILD_DIR=$(GRADE_RECOVERY) VIEW_SESSION=physical $(GRADE_VIEWS_TCL) flow/handoff.tcl)
	$(call grade_step,9_views_slow,BUILD_DIR=$(GRADE_RECOVERY) VIEW_SESSION=slow $(GRADE_VIEWS_TCL) flow/handoff.tcl)
	$(call grade_step,9_views_fast,BUILD_DIR=$(GRADE_RECOVERY) VIEW_SESSION=fast $(GRADE_VIEWS_TCL) flow/handoff.tcl)
	$(call grade_step,9_views_func,BUILD_DIR=$(GRADE_RECOVERY) VIEW_SESSION=func $(GRADE_VIEWS_TCL) flow/handoff.tcl)
	$(call grade_step,9_views_shift,BUILD_DIR=$(GRADE_RECOVERY) VIEW_SESSION=shift $(GRADE_VIEWS_TCL) flow/handoff.tcl)
	@ln -s ../6_final.gds $(GRADE_RECOVERY)/views/$(TOP).gds

grade-views: $(GRADE_VIEW_FILES)

grade-views-commit: $(GRADE_VIEW_FILES)
	@mkdir -p $(GRADE_VIEWS_DIR)
	cp $(addprefix $(GRADE_RECOVERY)/views/,$(COMMITTED_VIEWS)) $(GRADE_VIEWS_DIR)/

# Release 1.2's routed database timed at the grade's period, with what SLVT buys
GRADE_MEASURE_DIR := $(GRADE_DIR)/measure
GRADE_MEASURE_DB ?= build/leakage_recovery/6_final.odb
GRADE_MEASURE_SPEF ?= build/leakage_recovery/views/osoyoos_me_slow.spef

grade-measure: $(LIBS_SLOW) $(LIBS_FAST_UNIQUE)
	@mkdir -p $(GRADE_MEASURE_DIR)
	BUILD_DIR=$(GRADE_DIR) $(GRADE_ENV) THREADS=4 $(OPENROAD) -python -no_init -no_splash -threads 4 -exit \
		$(GRADE)/measure.py --odb $(GRADE_MEASURE_DB) --spef $(GRADE_MEASURE_SPEF) \
		--out $(GRADE_MEASURE_DIR) > $(GRADE_MEASURE_DIR)/measure.log 2>&1 || { tail -n 30 $(GRADE_MEASURE_DIR)/measure.log; exit 1; }
	@cat $(GRADE_MEASURE_DIR)/classes.txt $(GRADE_MEASURE_DIR)/margins.txt $(GRADE_MEASURE_DIR)/slvt.txt

# The project's own checks on release 2.0
# Each takes the grade's final database, chain record, copy, period, SDC and leakage aim:
# the standard cells at SS at most release 1.1's 0.619 mW.
GRADE_PERIOD_PS := 769.2
GRADE_LEAKAGE_MAX_SS_MW := 0.619
GRADE_CHECK_VARS = CHECK_ODB=$(GRADE_RECOVERY)/6_final.odb CHECK_CHAINS=$(GRADE_RECOVERY)/6_final.chains \
	CHECK_COPY=$(GRADE_SRC) CHECKS_DIR=build/checks/grade_1300 \
	STAGES_OPTIONS='--propagated --period $(GRADE_PERIOD_PS) --sdc $(GRADE_SDC_FUNC)' \
	LEAKAGE_SPEF=$(GRADE_RECOVERY)/views/$(TOP)_slow.spef LEAKAGE_MAX_SS_MW=$(GRADE_LEAKAGE_MAX_SS_MW)
GRADE_CHECKS := reset scan util fanout stages leakage

.PHONY: $(addprefix grade-check-,$(GRADE_CHECKS)) grade-checks grade-function signoff-grade

$(addprefix grade-check-,$(GRADE_CHECKS)): grade-check-%:
	@$(MAKE) --no-print-directory check-$* $(GRADE_CHECK_VARS)

# Every check runs, and the target fails if any does.
grade-checks:
	@status=0; for check in $(GRADE_CHECKS); do \
		$(MAKE) --no-print-directory grade-check-$$check || status=1; \
	done; exit $$status

# The configuration, design and bench, as CI runs them
GRADE_CONFIG := signoff/osoyoos_me_1300.toml
GRADE_CHECKS_CI ?= lock,design,bench
GRADE_FUNCTION_OUT ?= build/ci/so_grade

grade-function: $(GRADE_DIR)/0_source.sums
	$(SIGNOFF) run $(GRADE_CONFIG) --only $(GRADE_CHECKS_CI) --out $(GRADE_FUNCTION_OUT)

# Sign-off of release 2.0
# Its sign-off run and the project's own checks on its database always both run, and the
# target fails if either does.
GRADE_SIGNOFF_OUT ?= build/signoff/osoyoos_me_1300

signoff-grade: $(GRADE_OUT_FILES) $(GRADE_VIEW_FILES)
	@status=0; \
	/usr/bin/time -f '%e s, peak %M kB' -o $(GRADE_RECOVERY)/10_signoff.time \
		$(SIGNOFF) run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=$$?; \
	echo "grade 10_signoff: $$(tail -n 1 $(GRADE_RECOVERY)/10_signoff.time)"; \
	/usr/bin/time -f '%e s, peak %M kB' -o $(GRADE_RECOVERY)/10_checks.time \
		$(MAKE) --no-print-directory grade-checks || status=$$?; \
	echo "grade 10_checks: $$(tail -n 1 $(GRADE_RECOVERY)/10_checks.time)"; \
	exit $$status

# The grade's committed views against release 1.2's: the pin table byte-equal, the LEF's
# pins and the port budgets equal; obstruction and Liberty differences are printed.
GRADE_BASE_VIEWS := eco/leakage_recovery/views

.PHONY: grade-compare-views grade-compare-views-selftest
grade-compare-views:
	$(PYTHON) $(GRADE)/compare_views.py $(GRADE_BASE_VIEWS) $(GRADE_VIEWS_DIR)

# Release 1.2's views with the pin table one line short must fail the comparison.
GRADE_SHORT_PINS := $(CHECKS_DIR)/grade_short_pins

grade-compare-views-selftest:
	@rm -rf $(GRADE_SHORT_PINS) && mkdir -p $(GRADE_SHORT_PINS)
	@cp $(addprefix $(GRADE_BASE_VIEWS)/,$(COMMITTED_VIEWS)) $(GRADE_SHORT_PINS)/
	@sed -i '$$d' $(GRADE_SHORT_PINS)/$(TOP).pins
	$(call expect_fail,compare-views,$(PYTHON) $(GRADE)/compare_views.py $(GRADE_BASE_VIEWS) \
		$(GRADE_SHORT_PINS),pin table differs)

# Picture of release 2.0 with its flavors marked (release 1.2's picture script: LVT
# orange, LVT clock tree yellow, SLVT magenta, RVT left plain), for runs/
$(GRADE_RECOVERY)/flavors.png: $(LEAK)/flavor_png.py $(GRADE_RECOVERY)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -python -no_init -no_splash -threads 4 -exit \
		$(LEAK)/flavor_png.py $(GRADE_RECOVERY)/6_final.odb $@

runs/grade_1300.png: $(GRADE_RECOVERY)/flavors.png
	convert $< -resize 640x -colors 64 $@

.PHONY: grade-picture
grade-picture: runs/grade_1300.png

# Sign-off of every release
# make -j2 signoff runs the grade's chain beside the 1.x chain. Detailed routing and the
# timing ECO each take 23 to 25 GB, and flow/eco.tcl stops when less than 24 GB is free
# as its detailed route starts. Within make signoff the grade's route therefore waits for
# release 1.1's timing ECO, which follows release 1.1's route, release 1.0's timing ECO
# and release 1.0's route, and no two of those stages overlap on a 48 GB machine.
signoff: signoff-grade

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(GRADE_DIR)/6_route.odb: | $(CLAMP_DIR)/6_eco.odb
endif

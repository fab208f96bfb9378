# Osoyoos-ME release 1.1: clamp flags, a functional ECO on the routed release 1.0

.PHONY: clamp-source clamp-synth clamp-patch clamp-route clamp-timing clamp-finish clamp-views \
	clamp-views-commit clamp-report clamp-pictures clamp-test-model clamp-function signoff-clamp

CLAMP := eco/clamp_flags
CLAMP_DIR := build/clamp_flags
CLAMP_SRC := $(CLAMP_DIR)/src
CLAMP_THREADS := 8
CLAMP_CONFIG := signoff/osoyoos_me_clamp.toml
CLAMP_SIGNOFF_OUT ?= build/signoff/osoyoos_me_clamp

# Logged step in the ECO's folder
define clamp_step
	@echo "$(1): running"
	@/usr/bin/time -f '%e s, peak %M kB' -o $(CLAMP_DIR)/$(1).time env $(2) > $(CLAMP_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -h '^\(route\|eco\|patch\|finish\|stream\|views\):' $(CLAMP_DIR)/$(1).log; \
	echo "$(1): $$(tail -n 1 $(CLAMP_DIR)/$(1).time), exit $$status"; \
	if [ $$status -ne 0 ]; then tail -n 30 $(CLAMP_DIR)/$(1).log; exit $$status; fi
endef

# Patched copy of the project
# The patches must apply to the release 1.0 files exactly: a hunk that needs fuzz or an
# offset means that those files changed, and the step fails. The list of the copy's file
# sums is the stamp, so later stages rerun only when the copy's content changes.
CLAMP_PATCHES := $(CLAMP)/rtl.patch $(CLAMP)/test.patch
CLAMP_COPY := rtl tb model tests
CLAMP_COPY_FILES := $(shell find $(CLAMP_COPY) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' 2>/dev/null)

$(CLAMP_DIR)/0_source.hash: $(CLAMP_PATCHES) $(CLAMP_COPY_FILES) FORCE
	$(call input_hash,PATCH_VERSION='$(shell patch --version | head -n 1)')

$(CLAMP_DIR)/0_source.sums: $(CLAMP_DIR)/0_source.hash
	@rm -rf $(CLAMP_SRC)
	@mkdir -p $(CLAMP_SRC)
	@tar -c --exclude=__pycache__ --exclude=.pytest_cache $(CLAMP_COPY) | tar -x -C $(CLAMP_SRC)
	@for file in $(CLAMP_PATCHES); do \
		log=$(CLAMP_DIR)/0_source_$$(basename $$file .patch).log; \
		if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(CLAMP_SRC) \
				-i $(CURDIR)/$$file > $$log 2>&1 || grep -Eq 'offset|fuzz|FAILED|rej' $$log; then \
			cat $$log; echo "clamp-source: FAIL, $$file does not apply exactly to the release 1.0 files"; \
			exit 1; \
		fi; \
		echo "clamp-source: $$file applied, $$(grep -c '^patching file' $$log) files"; \
	done
	@cd $(CLAMP_SRC) && find $(CLAMP_COPY) -type f | LC_ALL=C sort | xargs sha256sum > $(CURDIR)/$@.tmp
	@mv $@.tmp $@

clamp-source: $(CLAMP_DIR)/0_source.sums

# Synthesis of the copy by the release's own script, which reads rtl/files.f from the
# folder that it runs in
CLAMP_SYNTH_ENV = BUILD_DIR=$(CURDIR)/$(CLAMP_DIR) SYNTH_LIBS='$(abspath $(SYNTH_LIBS))' \
	SYNTH_DFF_LIB=$(abspath $(SYNTH_DFF_LIB)) SRAM_LIB=$(abspath $(SRAM_LIB))

$(CLAMP_DIR)/1_synth.hash: flow/synth.tcl $(CLAMP_DIR)/0_source.sums $(SYNTH_LIBS) $(SYNTH_DFF_LIB) \
		$(SRAM_LIB) FORCE
	$(call input_hash,$(SYNTH_SETTINGS))

$(CLAMP_DIR)/1_synth.v: $(CLAMP_DIR)/1_synth.hash
	cd $(CLAMP_SRC) && env $(CLAMP_SYNTH_ENV) /usr/bin/time -f '%e s, peak %M kB' -o ../1_synth.time \
		$(YOSYS) -q -l ../1_synth.log -c $(CURDIR)/flow/synth.tcl
	@echo "clamp 1_synth: $$(tail -n 1 $(CLAMP_DIR)/1_synth.time)"
	@sed -n '1,/^$$/p' $(CLAMP_DIR)/1_synth.stat

clamp-synth: $(CLAMP_DIR)/1_synth.v

# Netlists as yosys reads them
$(CLAMP_DIR)/base_netlist.json: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_verilog $<; write_json $@"

$(CLAMP_DIR)/new_netlist.json: $(CLAMP_DIR)/1_synth.v
	$(YOSYS) -q -p "read_verilog $<; write_json $@"

CLAMP_TCL = THREADS=$(CLAMP_THREADS) LIBS_FAST='$(LIBS_FAST_UNIQUE)' $(OPENROAD) -no_init -no_splash \
	-threads $(CLAMP_THREADS) -exit
CLAMP_PY = THREADS=$(CLAMP_THREADS) LIBS_FAST='$(LIBS_FAST_UNIQUE)' $(OPENROAD) -python -no_init -no_splash \
	-threads $(CLAMP_THREADS) -exit
CLAMP_BASE := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/4_place.chains

# Patch: changed cones, placement of the new cells, scan, clocks and global route
CLAMP_PATCH_ENV = ECO_DIR=$(CLAMP_DIR) ECO_BASE_DB=$(BUILD_DIR)/6_final.odb \
	ECO_BASE_CHAINS=$(BUILD_DIR)/4_place.chains ECO_BASE_NETLIST=$(CLAMP_DIR)/base_netlist.json \
	ECO_NEW_NETLIST=$(CLAMP_DIR)/new_netlist.json

$(CLAMP_DIR)/1_patch.hash: $(CLAMP)/patch.py $(BACKEND_TIMING) $(SYNTH_LIBS) $(SYNTH_DFF_LIB) $(CLAMP_BASE) \
		$(CLAMP_DIR)/base_netlist.json $(CLAMP_DIR)/new_netlist.json FORCE
	$(call input_hash,$(BACKEND_SETTINGS))

$(CLAMP_DIR)/1_patch.odb $(CLAMP_DIR)/1_patch.chains $(CLAMP_DIR)/1_patch.json &: $(CLAMP_DIR)/1_patch.hash
	$(call clamp_step,1_patch,$(CLAMP_PATCH_ENV) $(CLAMP_PY) $(CLAMP)/patch.py)

clamp-patch: $(CLAMP_DIR)/1_patch.odb

# Detailed route of the changed nets, written where the release's timing ECO reads it
$(CLAMP_DIR)/6_route.hash: $(CLAMP)/route.tcl $(CLAMP)/detail_route.tcl flow/corners.tcl \
		$(CLAMP_DIR)/1_patch.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS))

$(CLAMP_DIR)/6_route.odb: $(CLAMP_DIR)/6_route.hash
	$(call clamp_step,6_route,BUILD_DIR=$(CLAMP_DIR) $(CLAMP_TCL) $(CLAMP)/route.tcl)

clamp-route: $(CLAMP_DIR)/6_route.odb

# The release's timing ECO on extracted parasitics, unchanged
$(CLAMP_DIR)/6_eco.hash: flow/eco.tcl flow/timing_figures.tcl $(BACKEND_TIMING) $(CLAMP_DIR)/6_route.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS))

$(CLAMP_DIR)/6_eco.odb: $(CLAMP_DIR)/6_eco.hash
	$(call clamp_step,6_eco_extract,BUILD_DIR=$(CLAMP_DIR) ECO_SESSION=extract $(CLAMP_TCL) flow/eco.tcl)
	$(call clamp_step,6_eco,BUILD_DIR=$(CLAMP_DIR) ECO_SESSION=repair $(CLAMP_TCL) flow/eco.tcl)

clamp-timing: $(CLAMP_DIR)/6_eco.odb

# Final database, DEF, netlist and GDS by the release's script, and the patch's chain
# record, since no stage after the patch restitches chains
CLAMP_FINAL_FILES = $(addprefix $(CLAMP_DIR)/6_final,.odb .def .v .gds .chains)

$(CLAMP_DIR)/6_final.hash: flow/finish.tcl flow/stream.py $(SC_GDS) $(CLAMP_DIR)/6_eco.odb \
		$(CLAMP_DIR)/1_patch.chains FORCE
	$(call input_hash,$(BACKEND_SETTINGS) KLAYOUT_VERSION='$(shell $(KLAYOUT) -v 2>/dev/null)')

$(CLAMP_FINAL_FILES) &: $(CLAMP_DIR)/6_final.hash
	$(call clamp_step,6_final,BUILD_DIR=$(CLAMP_DIR) $(CLAMP_TCL) flow/finish.tcl)
	@cp $(CLAMP_DIR)/1_patch.chains $(CLAMP_DIR)/6_final.chains

clamp-finish: $(CLAMP_FINAL_FILES)

# Hand-off views of release 1.1
CLAMP_VIEWS_DIR := $(CLAMP)/views
CLAMP_VIEW_FILES = $(subst $(BUILD_DIR)/,$(CLAMP_DIR)/,$(VIEW_FILES))

$(CLAMP_DIR)/7_views.hash: flow/handoff.tcl flow/pin_order.txt $(BACKEND_TIMING) $(CLAMP_DIR)/6_final.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS) POWER_SOURCES='$(shell sha256sum $(POWER_SOURCES))')

$(CLAMP_VIEW_FILES) &: $(CLAMP_DIR)/7_views.hash
	@rm -rf $(CLAMP_DIR)/views
	$(call clamp_step,7_views_physical,BUILD_DIR=$(CLAMP_DIR) VIEW_SESSION=physical $(VIEWS_TCL) flow/handoff.tcl)
	$(call clamp_step,7_views_slow,BUILD_DIR=$(CLAMP_DIR) VIEW_SESSION=slow $(VIEWS_TCL) flow/handoff.tcl)
	$(call clamp_step,7_views_fast,BUILD_DIR=$(CLAMP_DIR) VIEW_SESSION=fast $(VIEWS_TCL) flow/handoff.tcl)
	$(call clamp_step,7_views_func,BUILD_DIR=$(CLAMP_DIR) VIEW_SESSION=func $(VIEWS_TCL) flow/handoff.tcl)
	$(call clamp_step,7_views_shift,BUILD_DIR=$(CLAMP_DIR) VIEW_SESSION=shift $(VIEWS_TCL) flow/handoff.tcl)
	@ln -s ../6_final.gds $(CLAMP_DIR)/views/$(TOP).gds

clamp-views: $(CLAMP_VIEW_FILES)

clamp-views-commit: $(CLAMP_VIEW_FILES)
	@mkdir -p $(CLAMP_VIEWS_DIR)
	cp $(addprefix $(CLAMP_DIR)/views/,$(COMMITTED_VIEWS)) $(CLAMP_VIEWS_DIR)/

# Timing of the patch's own paths, for the run record
$(CLAMP_DIR)/patch_timing_%.rpt: $(CLAMP)/report_patch.tcl $(CLAMP_DIR)/6_final.odb
	BUILD_DIR=$(CLAMP_DIR) PATCH_MODE=$* $(CLAMP_TCL) $(CLAMP)/report_patch.tcl > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }
	grep -v '^\[' $@.log > $@

clamp-report: $(CLAMP_DIR)/patch_timing_func.rpt $(CLAMP_DIR)/patch_timing_shift.rpt

# Picture of the patch's cells over the routed block, for runs/
$(CLAMP_DIR)/patch.png $(CLAMP_DIR)/patch.markers &: $(CLAMP)/patch_png.py $(BUILD_DIR)/6_final.odb \
		$(CLAMP_DIR)/6_final.odb
	$(call clamp_step,8_patch_picture,QT_QPA_PLATFORM=offscreen $(CLAMP_PY) $(CLAMP)/patch_png.py \
		$(BUILD_DIR)/6_final.odb $(CLAMP_DIR)/6_final.odb $(CLAMP_DIR)/patch.png $(CLAMP_DIR)/patch.markers)

runs/patch.png: $(CLAMP_DIR)/patch.png
	convert $< -fill none -stroke yellow -strokewidth 4 -draw "$$(cat $(CLAMP_DIR)/patch.markers)" \
		-resize 640x -colors 64 $@

clamp-pictures: runs/patch.png

# Model tests and the functional checks of the patched copy, as CI runs them
clamp-test-model: $(CLAMP_DIR)/0_source.sums
	cd $(CLAMP_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

clamp-function: $(CLAMP_DIR)/0_source.sums
	$(SIGNOFF) run $(CLAMP_CONFIG) --only $(CLAMP_CHECKS) --out $(CLAMP_FUNCTION_OUT)

CLAMP_CHECKS ?= lock,design,bench
CLAMP_FUNCTION_OUT ?= build/ci/so_clamp

# Sign-off of release 1.1
# It runs ahead of release 1.0's, as a prerequisite of make signoff. Its sign-off run and
# the project's own checks on the patched database always both run, and the target fails
# if either does.
CLAMP_CHECK_VARS = CHECK_ODB=$(CLAMP_DIR)/6_final.odb CHECK_CHAINS=$(CLAMP_DIR)/6_final.chains \
	CHECK_COPY=$(CLAMP_SRC) CHECKS_DIR=build/checks/clamp_flags STAGES_OPTIONS=--propagated

signoff-clamp: $(CLAMP_FINAL_FILES) $(CLAMP_VIEW_FILES) $(FINAL_FILES)
	@status=0; \
	/usr/bin/time -f '%e s, peak %M kB' -o $(CLAMP_DIR)/8_signoff.time \
		$(SIGNOFF) run $(CLAMP_CONFIG) --out $(CLAMP_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=$$?; \
	echo "clamp 8_signoff: $$(tail -n 1 $(CLAMP_DIR)/8_signoff.time)"; \
	/usr/bin/time -f '%e s, peak %M kB' -o $(CLAMP_DIR)/8_checks.time \
		$(MAKE) --no-print-directory check-reset check-scan check-util check-patch check-fanout \
		check-stages $(CLAMP_CHECK_VARS) || status=$$?; \
	echo "clamp 8_checks: $$(tail -n 1 $(CLAMP_DIR)/8_checks.time)"; \
	exit $$status

signoff: signoff-clamp

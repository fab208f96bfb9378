# Osoyoos-ME release 1.1: a functional ECO on the routed release 1.0

.PHONY: release-1.0 eco-patch eco-route eco-timing eco-finish eco-views eco-views-commit eco-pictures eco-report

ECO_DIR := build/eco
ECO_THREADS := 8

# Release 1.0 from its own commit
# git archive writes the commit's files into a folder of their own, and that commit's
# Makefile and scripts build it there, so this needs the repository's history. Its
# stages rerun only when their inputs' content changes, so the recipe is cheap when the
# base is built.
BASE_COMMIT := 940a2e4ae1fb4cae54a49e8f9bdcb3a301937522
BASE_DIR := build/release-1.0
BASE_BUILD := $(BASE_DIR)/src/build/flow
BASE_FILES := $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/1_synth.v $(BASE_BUILD)/4_place.chains

$(BASE_DIR)/src/Makefile:
	@mkdir -p $(BASE_DIR)/src
	git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src

$(BASE_FILES) &: $(BASE_DIR)/src/Makefile FORCE
	@echo "release-1.0: building commit $(BASE_COMMIT) in $(BASE_DIR)/src"
	+@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(BASE_DIR)/src --no-print-directory finish

release-1.0: $(BASE_FILES)

# Netlists as yosys reads them
$(ECO_DIR)/base_netlist.json: $(BASE_BUILD)/1_synth.v
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_verilog $<; write_json $@"

$(ECO_DIR)/new_netlist.json: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_verilog $<; write_json $@"

ECO_TCL = THREADS=$(ECO_THREADS) LIBS_FAST='$(LIBS_FAST_UNIQUE)' $(OPENROAD) -no_init -no_splash \
	-threads $(ECO_THREADS) -exit
ECO_PY = THREADS=$(ECO_THREADS) LIBS_FAST='$(LIBS_FAST_UNIQUE)' $(OPENROAD) -python -no_init -no_splash \
	-threads $(ECO_THREADS) -exit
ECO_SETTINGS = $(BACKEND_SETTINGS) BASE_COMMIT=$(BASE_COMMIT)

# Patch: changed cones, placement of the new cells, scan, clocks and global route
ECO_PATCH_ENV = ECO_DIR=$(ECO_DIR) ECO_BASE_DB=$(BASE_BUILD)/6_final.odb \
	ECO_BASE_CHAINS=$(BASE_BUILD)/4_place.chains ECO_BASE_NETLIST=$(ECO_DIR)/base_netlist.json \
	ECO_NEW_NETLIST=$(ECO_DIR)/new_netlist.json

$(ECO_DIR)/1_patch.hash: eco/patch.py $(BACKEND_TIMING) $(SYNTH_LIBS) $(SYNTH_DFF_LIB) $(BASE_FILES) \
		$(ECO_DIR)/base_netlist.json $(ECO_DIR)/new_netlist.json FORCE
	$(call input_hash,$(ECO_SETTINGS))

$(ECO_DIR)/1_patch.odb $(ECO_DIR)/1_patch.chains $(ECO_DIR)/1_patch.json &: $(ECO_DIR)/1_patch.hash
	$(call backend_step,1_patch,$(ECO_PATCH_ENV) $(ECO_PY) eco/patch.py,$(ECO_DIR))

eco-patch: $(ECO_DIR)/1_patch.odb

# Detailed route of the changed nets
$(ECO_DIR)/2_route.hash: eco/route.tcl flow/detail_route.tcl flow/corners.tcl $(ECO_DIR)/1_patch.odb FORCE
	$(call input_hash,$(ECO_SETTINGS))

$(ECO_DIR)/2_route.odb: $(ECO_DIR)/2_route.hash
	$(call backend_step,2_route,BUILD_DIR=$(ECO_DIR) $(ECO_TCL) eco/route.tcl,$(ECO_DIR))

eco-route: $(ECO_DIR)/2_route.odb

# Timing repair on extracted parasitics, as the release's timing ECO does it
$(ECO_DIR)/6_eco.hash: flow/eco.tcl flow/detail_route.tcl flow/timing_figures.tcl $(BACKEND_TIMING) \
		$(ECO_DIR)/2_route.odb FORCE
	$(call input_hash,$(ECO_SETTINGS))

$(ECO_DIR)/6_eco.odb: $(ECO_DIR)/6_eco.hash
	$(call backend_step,6_eco_extract,BUILD_DIR=$(ECO_DIR) ROUTED_DB=$(ECO_DIR)/2_route.odb \
		ECO_SESSION=extract $(ECO_TCL) flow/eco.tcl,$(ECO_DIR))
	$(call backend_step,6_eco,BUILD_DIR=$(ECO_DIR) ROUTED_DB=$(ECO_DIR)/2_route.odb \
		ECO_SESSION=repair $(ECO_TCL) flow/eco.tcl,$(ECO_DIR))

eco-timing: $(ECO_DIR)/6_eco.odb

# Final database, DEF, netlist, GDS and chain record
ECO_FINAL_FILES = $(addprefix $(ECO_DIR)/6_final,.odb .def .v .gds .chains)

$(ECO_DIR)/6_final.hash: flow/finish.tcl flow/stream.py $(SC_GDS) $(ECO_DIR)/6_eco.odb \
		$(ECO_DIR)/1_patch.chains FORCE
	$(call input_hash,$(ECO_SETTINGS) KLAYOUT_VERSION='$(shell $(KLAYOUT) -v 2>/dev/null)')

$(ECO_FINAL_FILES) &: $(ECO_DIR)/6_final.hash
	$(call backend_step,6_final,BUILD_DIR=$(ECO_DIR) CHAIN_RECORD=$(ECO_DIR)/1_patch.chains \
		$(ECO_TCL) flow/finish.tcl,$(ECO_DIR))

eco-finish: $(ECO_FINAL_FILES)

# Hand-off views of the patched block
ECO_VIEW_FILES = $(subst $(BUILD_DIR)/,$(ECO_DIR)/,$(VIEW_FILES))

$(ECO_DIR)/7_views.hash: flow/handoff.tcl flow/pin_order.txt $(BACKEND_TIMING) $(ECO_DIR)/6_final.odb FORCE
	$(call input_hash,$(ECO_SETTINGS) POWER_SOURCES='$(shell sha256sum $(POWER_SOURCES))')

$(ECO_VIEW_FILES) &: $(ECO_DIR)/7_views.hash
	@rm -rf $(ECO_DIR)/views
	$(call backend_step,7_views_physical,BUILD_DIR=$(ECO_DIR) VIEW_SESSION=physical $(VIEWS_TCL) flow/handoff.tcl,$(ECO_DIR))
	$(call backend_step,7_views_slow,BUILD_DIR=$(ECO_DIR) VIEW_SESSION=slow $(VIEWS_TCL) flow/handoff.tcl,$(ECO_DIR))
	$(call backend_step,7_views_fast,BUILD_DIR=$(ECO_DIR) VIEW_SESSION=fast $(VIEWS_TCL) flow/handoff.tcl,$(ECO_DIR))
	$(call backend_step,7_views_func,BUILD_DIR=$(ECO_DIR) VIEW_SESSION=func $(VIEWS_TCL) flow/handoff.tcl,$(ECO_DIR))
	$(call backend_step,7_views_shift,BUILD_DIR=$(ECO_DIR) VIEW_SESSION=shift $(VIEWS_TCL) flow/handoff.tcl,$(ECO_DIR))
	@ln -s ../6_final.gds $(ECO_DIR)/views/$(TOP).gds

eco-views: $(ECO_VIEW_FILES)

eco-views-commit: $(ECO_VIEW_FILES)
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(ECO_DIR)/views/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/

# Timing of the patch's own paths, for the run record
$(ECO_DIR)/patch_timing_%.rpt: eco/report_patch.tcl $(ECO_DIR)/6_final.odb
	BUILD_DIR=$(ECO_DIR) PATCH_MODE=$* $(ECO_TCL) eco/report_patch.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	grep -v '^\[' $@.log > $@

eco-report: $(ECO_DIR)/patch_timing_func.rpt $(ECO_DIR)/patch_timing_shift.rpt

# Pictures of the released block for runs/ (Qt off screen, then ImageMagick)
$(ECO_DIR)/6_final.png: flow/layout_png.tcl $(ECO_DIR)/6_final.odb
	$(call backend_step,8_picture,BUILD_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen $(ECO_TCL) flow/layout_png.tcl,$(ECO_DIR))

runs/layout.png: $(ECO_DIR)/6_final.png
	convert $< -font DejaVu-Sans-Bold -pointsize 28 -fill white -stroke black -strokewidth 1 \
		-draw "$$(cat $(ECO_DIR)/6_final.labels)" -resize 640x -colors 64 $@

$(ECO_DIR)/patch.png $(ECO_DIR)/patch.markers &: eco/patch_png.py $(BASE_BUILD)/6_final.odb $(ECO_DIR)/6_final.odb
	$(call backend_step,8_patch_picture,QT_QPA_PLATFORM=offscreen $(ECO_PY) eco/patch_png.py \
		$(BASE_BUILD)/6_final.odb $(ECO_DIR)/6_final.odb $(ECO_DIR)/patch.png $(ECO_DIR)/patch.markers,$(ECO_DIR))

runs/patch.png: $(ECO_DIR)/patch.png
	convert $< -fill none -stroke yellow -strokewidth 4 -draw "$$(cat $(ECO_DIR)/patch.markers)" \
		-resize 640x -colors 64 $@

eco-pictures: runs/layout.png runs/patch.png

# Sign-off of release 1.1
# Both the sign-off run and the project's own checks always run, and the target fails
# if either does.
signoff: $(ECO_FINAL_FILES) $(ECO_VIEW_FILES)
	@status=0; \
	/usr/bin/time -f '%e s, peak %M kB' -o $(ECO_DIR)/8_signoff.time \
		$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_RUN_OUT) $(SIGNOFF_FLAGS) || status=$$?; \
	echo "8_signoff: $$(tail -n 1 $(ECO_DIR)/8_signoff.time)"; \
	/usr/bin/time -f '%e s, peak %M kB' -o $(ECO_DIR)/8_checks.time \
		$(MAKE) --no-print-directory check-reset check-scan check-util check-patch check-fanout check-stages \
		CHECK_ODB=$(ECO_DIR)/6_final.odb STAGES_OPTIONS=--propagated || status=$$?; \
	echo "8_checks: $$(tail -n 1 $(ECO_DIR)/8_checks.time)"; \
	exit $$status

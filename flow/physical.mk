# Osoyoos-ME physical stages, synthesized netlist to placed and timed database

.PHONY: floorplan pdn place repair report-placed check-floorplan check-floorplan-selftest layout-png

PHYSICAL_THREADS ?= 8
PHYSICAL_ENV = THREADS=$(PHYSICAL_THREADS)
OPENROAD_TCL = $(PHYSICAL_ENV) $(OPENROAD) -no_init -no_splash -threads $(PHYSICAL_THREADS) -exit
OPENROAD_PY = $(PHYSICAL_ENV) $(OPENROAD) -python -no_init -no_splash -threads $(PHYSICAL_THREADS) -exit

# Logged step
# Each step logs to a file of its own. Its summary lines and time are printed, and on
# a failure the tail of the log.
define logged
	@echo "$(1): running"
	@/usr/bin/time -f '%e s, peak %M kB' -o $(BUILD_DIR)/$(1).time env $(2) > $(BUILD_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -h '^\(floorplan\|pdn\|scan\|clone\|place\|repair\|check\):' $(BUILD_DIR)/$(1).log; \
	echo "$(1): $$(tail -n 1 $(BUILD_DIR)/$(1).time), exit $$status"; \
	if [ $$status -ne 0 ]; then tail -n 30 $(BUILD_DIR)/$(1).log; exit $$status; fi
endef

PHYSICAL_SETTINGS = TOP=$(TOP) SRAM=$(SRAM) SITE=$(SITE) TAP_CELL=$(TAP_CELL) \
	OPENROAD_VERSION='$(shell $(OPENROAD) -version 2>/dev/null)'
VIEWS = flow/views.tcl $(LIBS_SLOW) $(SRAM_LIB)
TIMING_INPUTS = $(SDC_FUNC) $(SDC_SHARED)

# Floorplan
$(BUILD_DIR)/2_floorplan.hash: flow/floorplan.tcl flow/floorplan.py flow/pin_order.txt \
		$(BUILD_DIR)/1_synth.v FORCE
	$(call input_hash,$(PHYSICAL_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.hash
	$(call logged,2_1_floorplan,$(OPENROAD_TCL) flow/floorplan.tcl)
	$(call logged,2_2_floorplan,$(OPENROAD_PY) flow/floorplan.py)

floorplan: $(BUILD_DIR)/2_floorplan.odb

# Power grid
$(BUILD_DIR)/3_pdn.hash: flow/pdn.tcl $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call input_hash,$(PHYSICAL_SETTINGS))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.hash
	$(call logged,3_pdn,$(OPENROAD_TCL) flow/pdn.tcl)

pdn: $(BUILD_DIR)/3_pdn.odb

# Scan swap, global placement, cloning and chains
CLONE_FANOUT ?= 24
export CLONE_FANOUT

$(BUILD_DIR)/4_place.hash: flow/scan_swap.py flow/place.tcl flow/clone.py flow/scan_stitch.py \
		$(VIEWS) $(TIMING_INPUTS) $(BUILD_DIR)/3_pdn.odb FORCE
	$(call input_hash,$(PHYSICAL_SETTINGS) CLONE_FANOUT=$(CLONE_FANOUT))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.hash
	$(call logged,4_1_scan_swap,$(OPENROAD_PY) flow/scan_swap.py)
	$(call logged,4_2_global_place,$(OPENROAD_TCL) flow/place.tcl)
	$(call logged,4_3_clone,$(OPENROAD_PY) flow/clone.py)
	$(call logged,4_4_scan_stitch,$(OPENROAD_PY) flow/scan_stitch.py)

# Repair and detailed placement
$(BUILD_DIR)/5_repair.hash: flow/repair.tcl $(VIEWS) $(TIMING_INPUTS) $(BUILD_DIR)/4_place.odb FORCE
	$(call input_hash,$(PHYSICAL_SETTINGS))

$(BUILD_DIR)/5_repair.odb: $(BUILD_DIR)/5_repair.hash
	$(call logged,5_repair,$(OPENROAD_TCL) flow/repair.tcl)

repair: $(BUILD_DIR)/5_repair.odb

# Placed timing at SS
$(BUILD_DIR)/5_report.txt: flow/report_placed.tcl $(VIEWS) $(TIMING_INPUTS) $(BUILD_DIR)/5_repair.odb
	$(call logged,5_report,$(OPENROAD_TCL) flow/report_placed.tcl)

report-placed: $(BUILD_DIR)/5_report.txt

# Checks and picture
check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD_PY) flow/check_floorplan.py $(BUILD_DIR)/4_place.odb

# Self-test on a placed database whose outline is one row too tall
OUTLINE_CASE := build/checks/cases/outline
check-floorplan-selftest: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(OUTLINE_CASE)
	$(OPENROAD_PY) tests/cases/checks/wrong_outline.py $(BUILD_DIR) $(OUTLINE_CASE)
	@if $(OPENROAD_PY) flow/check_floorplan.py $(OUTLINE_CASE)/4_place.odb > $(OUTLINE_CASE)/check.log 2>&1; then \
		cat $(OUTLINE_CASE)/check.log; \
		echo "check-floorplan-selftest: FAIL, the check passed on a bad input"; exit 1; \
	fi
	@grep '^check: FAIL outline' $(OUTLINE_CASE)/check.log || { \
		tail -n 20 $(OUTLINE_CASE)/check.log; \
		echo "check-floorplan-selftest: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-floorplan-selftest: PASS, failed on the bad input as it should"

# Qt draws off screen, without a display.
$(BUILD_DIR)/6_final.png: flow/layout_png.tcl $(BUILD_DIR)/6_final.odb
	$(call logged,6_picture,QT_QPA_PLATFORM=offscreen $(OPENROAD_TCL) flow/layout_png.tcl)

layout-png: $(BUILD_DIR)/6_final.png

# Small copy of the picture for runs/ (ImageMagick)
runs/layout.png: $(BUILD_DIR)/6_final.png
	convert $< -font DejaVu-Sans-Bold -pointsize 28 -fill white -stroke black -strokewidth 1 \
		-draw "$$(cat $(BUILD_DIR)/6_final.labels)" -resize 640x -colors 64 $@

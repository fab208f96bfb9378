# Osoyoos-ME back end, placed database to GDS, views and sign-off

.PHONY: cts route eco finish gds views signoff

BACKEND_THREADS := 8
KLAYOUT ?= klayout
SIGNOFF_RUN_OUT ?= build/signoff/$(TOP)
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
# One session writes the abstract, netlist, pins and parasitics, and one more each
# writes a corner's timing model and the shift SDC.
VIEW_FILES = $(addprefix $(BUILD_DIR)/views/$(TOP),.lef .v .pins _slow.spef _fast.spef \
	_slow.lib _fast.lib _func.sdc _shift.sdc)

$(BUILD_DIR)/7_views.hash: flow/handoff.tcl $(BACKEND_TIMING) $(BUILD_DIR)/6_final.odb FORCE
	$(call input_hash,$(BACKEND_SETTINGS))

$(VIEW_FILES) &: $(BUILD_DIR)/7_views.hash
	@rm -rf $(BUILD_DIR)/views
	$(call backend_step,7_views,VIEW_CORNER=none $(BACKEND_TCL) flow/handoff.tcl)
	$(call backend_step,7_views_slow,VIEW_CORNER=slow $(BACKEND_TCL) flow/handoff.tcl)
	$(call backend_step,7_views_fast,VIEW_CORNER=fast $(BACKEND_TCL) flow/handoff.tcl)
	$(call backend_step,7_views_shift,VIEW_CORNER=shift $(BACKEND_TCL) flow/handoff.tcl)

views: $(VIEW_FILES)

# Sign-off
# Both the sign-off run and the project's own checks always run, and the target fails
# if either does.
signoff: $(FINAL_FILES) $(VIEW_FILES)
	@status=0; \
	/usr/bin/time -f '%e s, peak %M kB' -o $(BUILD_DIR)/8_signoff.time \
		$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_RUN_OUT) || status=$$?; \
	echo "8_signoff: $$(tail -n 1 $(BUILD_DIR)/8_signoff.time)"; \
	/usr/bin/time -f '%e s, peak %M kB' -o $(BUILD_DIR)/8_checks.time \
		$(MAKE) --no-print-directory check-reset check-scan check-util check-fanout check-stages \
		CHECK_ODB=$(BUILD_DIR)/6_final.odb STAGES_OPTIONS=--propagated || status=$$?; \
	echo "8_checks: $$(tail -n 1 $(BUILD_DIR)/8_checks.time)"; \
	exit $$status

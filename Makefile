# Osoyoos-ME build, flow and checks
include flow/settings.mk
-include signoff/checks/checks.mk

SIGNOFF ?= signoff
CONFIG := signoff/osoyoos_me.toml
SIGNOFF_OUT ?= build/ci/so
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.DELETE_ON_ERROR:
.PHONY: all ci test-model signoff-function synth synth-units place early check-floorplan libs clean FORCE

all: synth

# Stage inputs by content
# A stage depends on its hash file, which is rewritten only when the content of the
# listed prerequisites or the given settings change. The build folder outlives
# checkouts, so file dates alone would rerun every stage after each one.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Kit views
$(BUILD_DIR)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.tmp
	mv $@.tmp $@

libs: $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST)

# Synthesis
RTL_FILES = $(filter %.sv %.v %.svh %.vh,$(shell cat rtl/files.f 2>/dev/null)) \
	$(wildcard rtl/*.svh rtl/*.vh)
SYNTH_SETTINGS = TOP=$(TOP) CAND_ROWS=$(CAND_ROWS) SYNTH_VT='$(SYNTH_VT)' \
	DONT_USE='$(DONT_USE)' ABC_DELAY_PS=$(ABC_DELAY_PS) ABC_SCRIPT='$(ABC_SCRIPT)' \
	ABC_DRIVER=$(ABC_DRIVER) ABC_LOAD_FF=$(ABC_LOAD_FF) TIE_HI='$(TIE_HI)' TIE_LO='$(TIE_LO)' \
	BUFFER='$(BUFFER)' YOSYS_VERSION='$(shell $(YOSYS) -V)'

$(BUILD_DIR)/1_synth.hash: flow/synth.tcl rtl/files.f $(RTL_FILES) $(SYNTH_LIBS) $(SYNTH_DFF_LIB) \
		$(SRAM_LIB) FORCE
	$(call input_hash,$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.stat &: $(BUILD_DIR)/1_synth.hash
	/usr/bin/time -f '%e s, peak %M kB' -o $(BUILD_DIR)/1_synth.time $(YOSYS) -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl
	@echo "1_synth: $$(tail -n 1 $(BUILD_DIR)/1_synth.time)"
	@sed -n '1,/^$$/p' $(BUILD_DIR)/1_synth.stat

$(BUILD_DIR)/1_synth_units.stat: $(BUILD_DIR)/1_synth.hash
	SYNTH_UNITS=1 $(YOSYS) -q -l $(BUILD_DIR)/1_synth_units.log -c flow/synth.tcl

synth: $(BUILD_DIR)/1_synth.v
synth-units: $(BUILD_DIR)/1_synth_units.stat

# Floorplan to global placement
-include flow/physical.mk
-include flow/power.mk
-include flow/backend.mk
-include eco/clamp_flags/eco.mk
-include eco/leakage_recovery/leakage.mk
-include grade_1300/grade.mk
-include eco/register_port/register_port.mk

place: $(BUILD_DIR)/4_place.odb

# The placement recipe writes the chain record beside 4_place.odb, but flow/physical.mk
# names only the database as its target. Without this rule a parallel make that reaches
# the record (release 1.1's patch reads it) before placement has run stops with 'No rule'.
$(BUILD_DIR)/4_place.chains: $(BUILD_DIR)/4_place.odb
	@test -f $@

# Likewise the swap recipe of eco/leakage_recovery/leakage.mk writes the start timing that
# the repair's hash reads, beside the swapped database.
$(LEAK_DIR)/timing/start_%.tsv: $(LEAK_DIR)/6_swap.odb
	@test -f $@

# Checks
test-model:
	$(PYTHON) -m pytest -q model

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only $(SIGNOFF_CHECKS) --out $(SIGNOFF_OUT)

early: $(BUILD_DIR)/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/4_place.odb

# Continuous integration
# Each part is timed, and the first failure stops the run.
timed = @start=$$(date +%s); $(MAKE) --no-print-directory $(1); status=$$?; \
	echo "ci: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status

ci:
	$(call timed,test-model)
	$(call timed,check-reset)
	$(call timed,signoff-function)
	$(call timed,clamp-test-model)
	$(call timed,clamp-function)
	$(call timed,leakage-lock)
	$(call timed,compare-timing-selftest)
	$(call timed,compare-lib-selftest)
	$(call timed,grade-function)
	$(call timed,grade-compare-views-selftest)
	$(call timed,port-function)
	$(call timed,place)
	$(call timed,early)
	$(call timed,checks-selftest)
	$(call timed,check-leakage-placed-selftest)
	$(call timed,check-floorplan)
	$(call timed,check-floorplan-selftest)

clean:
	rm -rf $(BUILD_DIR) build/ci build/clamp_flags build/leakage_recovery build/grade_1300 build/register_port

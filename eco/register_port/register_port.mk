# Osoyoos-ME releases 1.3 and 2.1: the register-port mend, patched into the routed
# releases 1.2 (1.188 GHz) and 2.0 (1.3 GHz)
#
# The source is release 1.1's patched copy with this change's patches on top, and it
# serves both parts. Each part is synthesized as its release was, and the difference is
# patched into that release's final database by release 1.1's patch, route and timing
# scripts, after eco/register_port/prepare.py has taken the removed registers out.

PORT := eco/register_port
PORT_DIR := build/register_port
PORT_SRC := $(PORT_DIR)/src
PORT_THREADS := 8
PORT_PARTS := 1188 1300

# Registers that the mend removes: the core reset's level synchronizer
PORT_REMOVED := u_regs.u_core_rst_sync.q_reg u_regs.u_core_rst_sync.sync_stage1_reg

# Patched copy
# The patches must apply exactly to release 1.1's copy. The copy's file sums are the stamp.
PORT_PATCHES := $(PORT)/rtl.patch $(PORT)/test.patch

$(PORT_DIR)/0_source.hash: $(CLAMP_DIR)/0_source.sums $(PORT_PATCHES) FORCE
	$(call input_hash,PATCH_VERSION='$(shell patch --version | head -n 1)')

$(PORT_DIR)/0_source.sums: $(PORT_DIR)/0_source.hash
	@rm -rf $(PORT_SRC)
	@mkdir -p $(PORT_SRC)
	@cd $(CLAMP_SRC) && tar -c $(CLAMP_COPY) | tar -x -C $(CURDIR)/$(PORT_SRC)
	@for file in $(PORT_PATCHES); do \
		log=$(PORT_DIR)/0_source_$$(basename $$file .patch).log; \
		if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(PORT_SRC) \
				-i $(CURDIR)/$$file > $$log 2>&1 || grep -Eq 'offset|fuzz|FAILED|rej' $$log; then \
			cat $$log; echo "port-source: FAIL, $$file does not apply exactly to release 1.1's copy"; \
			exit 1; \
		fi; \
		echo "port-source: $$file applied, $$(grep -c '^patching file' $$log) files"; \
	done
	@cd $(PORT_SRC) && find $(CLAMP_COPY) -type f | LC_ALL=C sort | xargs sha256sum > $(CURDIR)/$@.tmp
	@mv $@.tmp $@

.PHONY: port-source
port-source: $(PORT_DIR)/0_source.sums

# Parts
# Release 1.3 is release 1.2 mended, with release 1.0's synthesis settings and SDC.
PORT_1188_BASE := $(LEAK_DIR)/6_final
PORT_1188_ENV :=
PORT_1188_ABC := ABC_DELAY_PS=$(ABC_DELAY_PS) ABC_SCRIPT='$(ABC_SCRIPT)'
PORT_1188_TIMING = $(BACKEND_TIMING)
PORT_1188_POWER := $(POWER_SOURCES)
PORT_1188_CONFIG := signoff/osoyoos_me_port.toml
PORT_1188_CHECKS = STAGES_OPTIONS=--propagated

# Release 2.1 is release 2.0 mended, with the grade's synthesis settings and SDC.
PORT_1300_BASE := $(GRADE_RECOVERY)/6_final
PORT_1300_ENV = SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT)
PORT_1300_ABC := ABC_DELAY_PS=$(GRADE_ABC_DELAY_PS) ABC_SCRIPT='$(GRADE_ABC_SCRIPT)'
PORT_1300_TIMING = $(GRADE_BACKEND_TIMING)
PORT_1300_POWER := $(GRADE_POWER)
PORT_1300_CONFIG := signoff/osoyoos_me_port_1300.toml
PORT_1300_CHECKS = STAGES_OPTIONS='--propagated --period $(GRADE_PERIOD_PS) --sdc $(GRADE_SDC_FUNC)' \
	LEAKAGE_MAX_SS_MW=$(GRADE_LEAKAGE_MAX_SS_MW)

# Stages of one part, $(1) being its name
define port_part

PORT_$(1)_DIR := $(PORT_DIR)/$(1)
PORT_$(1)_TCL = BUILD_DIR=$$(PORT_$(1)_DIR) THREADS=$(PORT_THREADS) LIBS_FAST='$$(LIBS_FAST_UNIQUE)' \
	$$(PORT_$(1)_ENV) $$(OPENROAD) -no_init -no_splash -threads $(PORT_THREADS) -exit
PORT_$(1)_PY = BUILD_DIR=$$(PORT_$(1)_DIR) THREADS=$(PORT_THREADS) LIBS_FAST='$$(LIBS_FAST_UNIQUE)' \
	$$(PORT_$(1)_ENV) $$(OPENROAD) -python -no_init -no_splash -threads $(PORT_THREADS) -exit

# Synthesis of the copy, and the netlist as yosys reads it
$$(PORT_$(1)_DIR)/1_synth.hash: flow/synth.tcl $(PORT_DIR)/0_source.sums $$(SYNTH_LIBS) $$(SYNTH_DFF_LIB) \
		$$(SRAM_LIB) FORCE
	$$(call input_hash,$$(SYNTH_SETTINGS) $$(PORT_$(1)_ABC))

$$(PORT_$(1)_DIR)/1_synth.v: $$(PORT_$(1)_DIR)/1_synth.hash
	cd $(PORT_SRC) && env BUILD_DIR=$$(CURDIR)/$$(PORT_$(1)_DIR) SYNTH_LIBS='$$(abspath $$(SYNTH_LIBS))' \
		SYNTH_DFF_LIB=$$(abspath $$(SYNTH_DFF_LIB)) SRAM_LIB=$$(abspath $$(SRAM_LIB)) $$(PORT_$(1)_ABC) \
		THREADS=$(PORT_THREADS) $$(YOSYS) -q -l $$(CURDIR)/$$(PORT_$(1)_DIR)/1_synth.log -c $$(CURDIR)/flow/synth.tcl
	@sed -n '1,/^$$$$/p' $$(PORT_$(1)_DIR)/1_synth.stat

$$(PORT_$(1)_DIR)/new_netlist.json: $$(PORT_$(1)_DIR)/1_synth.v
	$$(YOSYS) -q -p "read_verilog $$<; write_json $$@"

# Base: the release's final database without the removed registers
$$(PORT_$(1)_DIR)/0_base.hash: $(PORT)/prepare.py $$(PORT_$(1)_BASE).odb $$(PORT_$(1)_BASE).chains \
		$$(PORT_$(1)_DIR)/new_netlist.json FORCE
	$$(call input_hash,PORT_REMOVED='$(PORT_REMOVED)')

$$(PORT_$(1)_DIR)/0_base.odb $$(PORT_$(1)_DIR)/0_base.chains $$(PORT_$(1)_DIR)/0_base.json &: \
		$$(PORT_$(1)_DIR)/0_base.hash
	$$(call port_step,$(1),0_base,ECO_DIR=$$(PORT_$(1)_DIR) ECO_BASE_DB=$$(PORT_$(1)_BASE).odb \
		ECO_BASE_CHAINS=$$(PORT_$(1)_BASE).chains ECO_NEW_NETLIST=$$(PORT_$(1)_DIR)/new_netlist.json \
		ECO_REMOVED='$(PORT_REMOVED)' $$(PORT_$(1)_PY) $(PORT)/prepare.py)

# Patch by release 1.1's script, new inputs moved to the nearest copy of their signal, and
# the route and timing ECO by release 1.1's scripts
$$(PORT_$(1)_DIR)/1_patch.hash: $(CLAMP)/patch.py $(PORT)/nearest.py $$(PORT_$(1)_TIMING) $$(SYNTH_LIBS) $$(SYNTH_DFF_LIB) \
		$$(PORT_$(1)_DIR)/0_base.odb $$(PORT_$(1)_DIR)/0_base.chains $$(PORT_$(1)_DIR)/0_base.json FORCE
	$$(call input_hash,$$(BACKEND_SETTINGS))

$$(PORT_$(1)_DIR)/1_patch.odb $$(PORT_$(1)_DIR)/1_patch.chains $$(PORT_$(1)_DIR)/1_patch.json &: \
		$$(PORT_$(1)_DIR)/1_patch.hash
	$$(call port_step,$(1),1_patch,ECO_DIR=$$(PORT_$(1)_DIR) ECO_BASE_DB=$$(PORT_$(1)_DIR)/0_base.odb \
		ECO_BASE_CHAINS=$$(PORT_$(1)_DIR)/0_base.chains ECO_BASE_NETLIST=$$(PORT_$(1)_DIR)/0_base.json \
		ECO_NEW_NETLIST=$$(PORT_$(1)_DIR)/new_netlist.json $$(PORT_$(1)_PY) $(CLAMP)/patch.py)
	$$(call port_step,$(1),1_nearest,ECO_DIR=$$(PORT_$(1)_DIR) $$(PORT_$(1)_PY) $(PORT)/nearest.py)

$$(PORT_$(1)_DIR)/6_route.hash: $(CLAMP)/route.tcl $(CLAMP)/detail_route.tcl flow/corners.tcl \
		$$(PORT_$(1)_DIR)/1_patch.odb FORCE
	$$(call input_hash,$$(BACKEND_SETTINGS))

$$(PORT_$(1)_DIR)/6_route.odb: $$(PORT_$(1)_DIR)/6_route.hash
	$$(call port_step,$(1),6_route,$$(PORT_$(1)_TCL) $(CLAMP)/route.tcl)

$$(PORT_$(1)_DIR)/6_eco.hash: flow/eco.tcl flow/timing_figures.tcl $$(PORT_$(1)_TIMING) \
		$$(PORT_$(1)_DIR)/6_route.odb FORCE
	$$(call input_hash,$$(BACKEND_SETTINGS))

$$(PORT_$(1)_DIR)/6_eco.odb: $$(PORT_$(1)_DIR)/6_eco.hash
	$$(call port_step,$(1),6_eco_extract,ECO_SESSION=extract $$(PORT_$(1)_TCL) flow/eco.tcl)
	$$(call port_step,$(1),6_eco,ECO_SESSION=repair $$(PORT_$(1)_TCL) flow/eco.tcl)

# Final database and the patch's chain record
PORT_$(1)_FINAL = $$(addprefix $$(PORT_$(1)_DIR)/6_final,.odb .def .v .gds .chains)

$$(PORT_$(1)_DIR)/6_final.hash: flow/finish.tcl flow/stream.py $$(SC_GDS) $$(PORT_$(1)_DIR)/6_eco.odb \
		$$(PORT_$(1)_DIR)/1_patch.chains FORCE
	$$(call input_hash,$$(BACKEND_SETTINGS) KLAYOUT_VERSION='$$(shell $$(KLAYOUT) -v 2>/dev/null)')

$$(PORT_$(1)_FINAL) &: $$(PORT_$(1)_DIR)/6_final.hash
	$$(call port_step,$(1),6_final,$$(PORT_$(1)_TCL) flow/finish.tcl)
	@cp $$(PORT_$(1)_DIR)/1_patch.chains $$(PORT_$(1)_DIR)/6_final.chains

# Hand-off views, one session for each corner or mode
PORT_$(1)_VIEWS = $$(subst $$(BUILD_DIR)/,$$(PORT_$(1)_DIR)/,$$(VIEW_FILES))
PORT_$(1)_VIEWS_TCL = BUILD_DIR=$$(PORT_$(1)_DIR) THREADS=$$(VIEWS_THREADS) LIBS_FAST='$$(LIBS_FAST_UNIQUE)' \
	POWER_SOURCES=$$(PORT_$(1)_POWER) $$(PORT_$(1)_ENV) $$(OPENROAD) -no_init -no_splash \
	-threads $$(VIEWS_THREADS) -exit

$$(PORT_$(1)_DIR)/7_views.hash: flow/handoff.tcl flow/pin_order.txt $$(PORT_$(1)_TIMING) \
		$$(PORT_$(1)_DIR)/6_final.odb FORCE
	$$(call input_hash,$$(BACKEND_SETTINGS) POWER_SOURCES='$$(shell sha256sum $$(PORT_$(1)_POWER))')

$$(PORT_$(1)_VIEWS) &: $$(PORT_$(1)_DIR)/7_views.hash
	@rm -rf $$(PORT_$(1)_DIR)/views
	$$(call port_step,$(1),7_views_physical,VIEW_SESSION=physical $$(PORT_$(1)_VIEWS_TCL) flow/handoff.tcl)
	$$(call port_step,$(1),7_views_slow,VIEW_SESSION=slow $$(PORT_$(1)_VIEWS_TCL) flow/handoff.tcl)
	$$(call port_step,$(1),7_views_fast,VIEW_SESSION=fast $$(PORT_$(1)_VIEWS_TCL) flow/handoff.tcl)
	$$(call port_step,$(1),7_views_func,VIEW_SESSION=func $$(PORT_$(1)_VIEWS_TCL) flow/handoff.tcl)
	$$(call port_step,$(1),7_views_shift,VIEW_SESSION=shift $$(PORT_$(1)_VIEWS_TCL) flow/handoff.tcl)
	@ln -s ../6_final.gds $$(PORT_$(1)_DIR)/views/$$(TOP).gds

.PHONY: port-$(1) port-views-commit-$(1) port-checks-$(1) signoff-port-$(1)
port-$(1): $$(PORT_$(1)_VIEWS)

port-views-commit-$(1): $$(PORT_$(1)_VIEWS)
	@mkdir -p $(PORT)/views_$(1)
	cp $$(addprefix $$(PORT_$(1)_DIR)/views/,$$(COMMITTED_VIEWS)) $(PORT)/views_$(1)/

# The project's own checks on the part, and its sign-off
PORT_$(1)_CHECK_VARS = CHECK_ODB=$$(PORT_$(1)_DIR)/6_final.odb CHECK_CHAINS=$$(PORT_$(1)_DIR)/6_final.chains \
	CHECK_COPY=$(PORT_SRC) CHECKS_DIR=build/checks/register_port_$(1) \
	LEAKAGE_SPEF=$$(PORT_$(1)_DIR)/views/$$(TOP)_slow.spef $$(PORT_$(1)_CHECKS)

$$(addprefix port-check-$(1)-,$$(PORT_CHECKS)): port-check-$(1)-%:
	@$$(MAKE) --no-print-directory check-$$* $$(PORT_$(1)_CHECK_VARS)

port-checks-$(1):
	@status=0; for check in $$(PORT_CHECKS); do \
		$$(MAKE) --no-print-directory port-check-$(1)-$$$$check || status=1; \
	done; exit $$$$status

signoff-port-$(1): $$(PORT_$(1)_FINAL) $$(PORT_$(1)_VIEWS)
	@status=0; \
	/usr/bin/time -f '%e s, peak %M kB' -o $$(PORT_$(1)_DIR)/8_signoff.time \
		$$(SIGNOFF) run $$(PORT_$(1)_CONFIG) --out build/signoff/register_port_$(1) $$(SIGNOFF_FLAGS) \
		|| status=$$$$?; \
	echo "port $(1) 8_signoff: $$$$(tail -n 1 $$(PORT_$(1)_DIR)/8_signoff.time)"; \
	$$(MAKE) --no-print-directory port-checks-$(1) || status=$$$$?; \
	exit $$$$status

endef

PORT_CHECKS := reset scan util fanout stages leakage

# Logged step in a part's folder
define port_step
	@echo "port $(1) $(2): running"
	@mkdir -p $(PORT_DIR)/$(1)
	@/usr/bin/time -f '%e s, peak %M kB' -o $(PORT_DIR)/$(1)/$(2).time env $(3) > $(PORT_DIR)/$(1)/$(2).log 2>&1; \
	status=$$?; \
	grep -h '^\(prepare\|patch\|nearest\|route\|eco\|finish\|stream\|views\):\|^  ' $(PORT_DIR)/$(1)/$(2).log; \
	echo "port $(1) $(2): $$(tail -n 1 $(PORT_DIR)/$(1)/$(2).time), exit $$status"; \
	if [ $$status -ne 0 ]; then tail -n 30 $(PORT_DIR)/$(1)/$(2).log; exit $$status; fi
endef

$(foreach part,$(PORT_PARTS),$(eval $(call port_part,$(part))))

# The configurations, design and bench of the mended copy, as CI runs them
PORT_CHECKS_CI ?= lock,design,bench

.PHONY: port-function
port-function: $(PORT_DIR)/0_source.sums
	$(SIGNOFF) run $(PORT_1188_CONFIG) --only $(PORT_CHECKS_CI) --out build/ci/so_port
	$(SIGNOFF) run $(PORT_1300_CONFIG) --only $(PORT_CHECKS_CI) --out build/ci/so_port_1300

# Sign-off of both parts, after the releases that they start from
signoff: signoff-port-1188 signoff-port-1300

# Picture of release 1.3's patch over the routed block, for runs/
$(PORT_DIR)/1188/patch.png $(PORT_DIR)/1188/patch.markers &: $(CLAMP)/patch_png.py $(PORT_1188_BASE).odb \
		$(PORT_1188_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -python -no_init -no_splash -threads 4 -exit $(CLAMP)/patch_png.py \
		$(PORT_1188_BASE).odb $(PORT_1188_DIR)/6_final.odb $(PORT_DIR)/1188/patch.png $(PORT_DIR)/1188/patch.markers

runs/register_port.png: $(PORT_DIR)/1188/patch.png
	convert $< -fill none -stroke yellow -strokewidth 4 -draw "$$(cat $(PORT_DIR)/1188/patch.markers)" \
		-resize 640x -colors 64 $@

.PHONY: port-picture
port-picture: runs/register_port.png

# In make -j2 signoff the parts' routes wait for the grade's timing ECO and for each other,
# so that no two detailed routes of about 23 GB share the machine.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(PORT_1188_DIR)/6_route.odb: | $(GRADE_DIR)/6_eco.odb
$(PORT_1300_DIR)/6_route.odb: | $(PORT_1188_DIR)/6_eco.odb
endif

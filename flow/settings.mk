# Osoyoos-ME flow settings

# Run environment
BUILD_DIR ?= build/flow
THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
export BUILD_DIR THREADS
export TMPDIR := /tmp

# Platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

# Liberty by Vt and corner, unpacked under the build folder for ABC and the timers.
# The FAKE multi-bit flops are single-corner views that the flow never uses.
kit_libs = $(sort $(patsubst $(LIB_DIR)/%.gz,$(BUILD_DIR)/lib/%,\
	$(filter-out %_FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(1)_$(2)_nldm_*.lib*))))
seq_lib = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# Cells and views
VT_FIRST := LVT
VT_OTHER ?= RVT SLVT
VT_TAG_LVT := L
VT_TAG_RVT := R
VT_TAG_SLVT := SL
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,$(VT_FIRST) $(VT_OTHER),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
SC_GDS := $(foreach vt,$(VT_FIRST) $(VT_OTHER),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
SRAM := fakeram7_64x256
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_LIB := $(LIB_DIR)/$(SRAM).lib
TIE_HI := TIEHIx1_ASAP7_75t_L H
TIE_LO := TIELOx1_ASAP7_75t_L L
BUFFER := BUFx2_ASAP7_75t_L A Y
TAP_CELL := TAPCELL_ASAP7_75t_L
HOLD_BUFFER := BUFx2_ASAP7_75t_L
SITE := asap7sc7p5t
SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
MAKE_TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export TECH_LEF SC_LEFS SC_GDS SRAM SRAM_LEF SRAM_LIB TAP_CELL HOLD_BUFFER SITE
export SET_RC_TCL MAKE_TRACKS_TCL

# The platform's own list, plus DFFHQx4, which has no scan twin, and the asynchronous
# set/reset flop, which the synchronous-reset RTL must never need.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
export DONT_USE

# Timing corners
LIBS_SLOW := $(foreach vt,$(VT_FIRST) $(VT_OTHER),$(call kit_libs,$(vt),SS))
LIBS_TYPICAL := $(foreach vt,$(VT_FIRST) $(VT_OTHER),$(call kit_libs,$(vt),TT))
LIBS_FAST := $(foreach vt,$(VT_FIRST) $(VT_OTHER),$(call kit_libs,$(vt),FF))
export LIBS_SLOW LIBS_TYPICAL LIBS_FAST

# The SDC picks the SRAM derate by this role when it is not read by sign-off.
TIMING_ROLE ?= slow
export TIMING_ROLE

# Synthesis
TOP := osoyoos_me
CAND_ROWS ?= 3
SYNTH_VT ?= LVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(call kit_libs,$(vt),SS))
SYNTH_DFF_LIB = $(call seq_lib,$(VT_FIRST),SS)

# ABC's delay target is the period less the setup uncertainty and about 90 ps of
# clock-to-output and setup of an LVT flop at SS.
ABC_DELAY_PS ?= 725

# Yosys's own delay script. Its buffer pass knows no placement and strings high-fanout
# selects into chains of BUFx2 (nine deep, 400 ps, on the argmin's slot select), so
# these buffers are for repair after placement to rebuild, not to keep.
ABC_SCRIPT ?= +strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.9
export TOP CAND_ROWS SYNTH_LIBS SYNTH_DFF_LIB ABC_DELAY_PS ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF
export TIE_HI TIE_LO BUFFER

# Constraints
SDC_FUNC := constraints/osoyoos_me_func.sdc
SDC_SHIFT := constraints/osoyoos_me_shift.sdc
SDC_SHARED := $(wildcard constraints/*.tcl)
export SDC_FUNC SDC_SHIFT

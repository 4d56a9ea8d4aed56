# Icefall-SSM build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk

BUILD := build

# Content stamps
# A stage depends on the stamps of its inputs, not on the files, so it is
# redone when an input's content changes and not when only its date does.
SUM_DIR := $(BUILD)/.sums
sums = $(patsubst %,$(SUM_DIR)/%.sum,$(1))

$(SUM_DIR)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: FORCE
FORCE:
# Builds
# The default build has 128 services a slice. VARIANT=s64 gives the
# 64-service build, with the small memories, whose levels and views are
# named ssm_slice_s64 and icefall_ssm_s64. Both share one build folder.
VARIANT ?=
VARIANT_SUFFIX := $(if $(VARIANT),_$(VARIANT))
export SLICE := ssm_slice$(VARIANT_SUFFIX)
export TOP := icefall_ssm$(VARIANT_SUFFIX)
ifeq ($(VARIANT),)
SERVICES := 128
BUILD_DEFINES :=
MACROS := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
else ifeq ($(VARIANT),s64)
SERVICES := 64
BUILD_DEFINES := SSM_SERVICES=64,SSM_SMALL_MEMORIES=1,SSM_NAMES_S64=1
MACROS := fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64
else
$(error VARIANT=$(VARIANT): the builds are the default (128 services) and s64)
endif
export VARIANT MACROS SERVICES

SLICE_BUILD := $(BUILD)/$(SLICE)
TOP_BUILD := $(BUILD)/$(TOP)

# RTL
# RTL_DIR is the source tree.
RTL_DIR ?= rtl
COMMON_RTL := $(sort $(wildcard $(RTL_DIR)/common/*.sv))
SLICE_RTL := $(COMMON_RTL) $(sort $(wildcard $(RTL_DIR)/slice/*.sv))
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard $(RTL_DIR)/top/*.sv))

# Kit views
# LVT comes first in every list, because the first library sets the units and
# gives the flip-flops and clock buffers.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT SLVT

cell_libs = $(foreach vt,$(VTS), \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

export SLOW_LIBS := $(strip $(call cell_libs,SS))
export FAST_LIBS := $(strip $(call cell_libs,FF))
export TYPICAL_LIBS := $(strip $(call cell_libs,TT))
export MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

.PHONY: all synth-slice synth-top equivalence-slice clean

all: synth-slice synth-top

# Synthesis
SLICE_SYNTH := $(SLICE_BUILD)/synth
TOP_SYNTH := $(TOP_BUILD)/synth

synth-slice: $(SLICE_SYNTH)/$(SLICE).v

$(SLICE_SYNTH)/$(SLICE).v: $(call sums,$(SLICE_RTL) constraints/slice/func.sdc $(SYNTH_SCRIPT) tools/tools.mk)
	rm -rf $(SLICE_SYNTH)
	mkdir -p $(SLICE_SYNTH)
	$(SYNTH) $(SYNTH_SCRIPT) top=$(SLICE) out=$(SLICE_SYNTH) sdc=constraints/slice/func.sdc \
	    defines=$(BUILD_DEFINES) threads=$(SYNTH_THREADS) $(SLICE_RTL) 2>&1 | tee $(SLICE_SYNTH)/synth.log
	cp constraints/slice/func.sdc $(SLICE_SYNTH)/$(SLICE).sdc
	cat $(SLICE_SYNTH)/reports/summary.txt

# The top sees each slice as a hardened black box.
synth-top: $(TOP_SYNTH)/$(TOP).v

$(TOP_SYNTH)/$(TOP).v: $(call sums,$(TOP_RTL) constraints/top/func.sdc $(SYNTH_SCRIPT) tools/tools.mk)
	rm -rf $(TOP_SYNTH)
	mkdir -p $(TOP_SYNTH)
	$(SYNTH) $(SYNTH_SCRIPT) top=$(TOP) out=$(TOP_SYNTH) sdc=constraints/top/func.sdc \
	    defines=$(BUILD_DEFINES) blackbox=$(SLICE) threads=$(SYNTH_THREADS) $(TOP_RTL) 2>&1 | tee $(TOP_SYNTH)/synth.log
	cp constraints/top/func.sdc $(TOP_SYNTH)/$(TOP).sdc
	cat $(TOP_SYNTH)/reports/summary.txt

# Equivalence
SLICE_EQUIVALENCE = $(or $(realpath $(BUILD)),$(error $(BUILD) is missing))/$(SLICE)/equivalence/synth

equivalence-slice: $(SLICE_SYNTH)/$(SLICE).v
	$(call EQUIVALENCE,$(SLICE),$<,$(SLICE_SYNTH)/stages,synth,$(SLICE_EQUIVALENCE),$(SLICE_RTL))

# The last netlist of the flow that CI runs: the placed slice
SLICE_PLACE_EQUIVALENCE = $(or $(realpath $(BUILD)),$(error $(BUILD) is missing))/$(SLICE)/equivalence/place

.PHONY: equivalence-slice-place
equivalence-slice-place: $(SLICE_BUILD)/place/$(SLICE).odb
	$(call EQUIVALENCE_LAYOUT,$(SLICE),$(SLICE_BUILD)/place/$(SLICE).v,$(SLICE_SYNTH)/stages,$(SLICE_PLACE_EQUIVALENCE),$(SLICE_RTL))

# Layout of the slice: floorplan, scan, placement, the sizing trial and views
include flow/slice.mk

# Layout of the top: floorplan with the hardened slices, placement, flat timing
include flow/top.mk

# Own checks: four-state run and scan shift through every chain
include scripts/checks.mk

# Own measurements of the targets that sign-off does not report
include scripts/measure.mk

# Clock-tree slew, pin orders and the bus plan's tables on the final layouts
include scripts/handoff.mk
# Clock gates held closed in patched copies of the RTL, run by hand
include scripts/gates_closed.mk

# Spare cells: their check and hand-off tables
include scripts/spares.mk

# Accepted sizes and memory choices of the slice
include scripts/sizes.mk

# Where the power goes at both levels, from their sign-off folders
include scripts/power_study.mk

# Floorplan check of the placed top
.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_BUILD)/place/check_floorplan.log

$(TOP_BUILD)/place/check_floorplan.log: $(TOP_BUILD)/place/$(TOP).odb \
        $(call sums,scripts/check_floorplan.tcl flow/top/settings.tcl $(if $(VARIANT),flow/top/settings_$(VARIANT).tcl))
	CHECK_DEF=$(TOP_BUILD)/place/$(TOP).def CHECK_LEFS=$(SLICE_LEF) $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl 2>&1 | tee $@.running
	mv $@.running $@

# Continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# Flow guard
# A constraint that matches nothing fails the placement stages.
.PHONY: flow-guard flow-guard-bad

flow-guard: $(SLICE_BUILD)/place/$(SLICE).odb $(TOP_BUILD)/place/$(TOP).odb
	scripts/flow_guard.sh $(SLICE_BUILD)/place/place.log $(TOP_BUILD)/place/place.log

# The guard must be seen to fail on a bad SDC.
flow-guard-bad: $(SLICE_BUILD)/place/$(SLICE).odb
	mkdir -p $(BUILD)/flow_guard_bad
	$(PNR) tests/cases/flow_guard_read.tcl > $(BUILD)/flow_guard_bad/read.log 2>&1
	! scripts/flow_guard.sh $(BUILD)/flow_guard_bad/read.log

# Hand-off
# Every view of both levels, the flat timing reports, the pin orders and the
# spare tables, in one folder with its SHA-256 list. The release's own hash
# list (signoff/release_1.5.sha256) comes from make release-sums.
HANDOFF_NAME ?= release_1.5$(VARIANT_SUFFIX)
HANDOFF ?= $(BUILD)/handoff/$(HANDOFF_NAME)
SLICE_VIEWS_OUT := $(SLICE).gds $(SLICE).lef $(SLICE)_ss.lib $(SLICE)_tt.lib $(SLICE)_ff.lib $(SLICE).v \
    $(SLICE).spef $(SLICE)_func.sdc $(SLICE)_shift.sdc
TOP_VIEWS_OUT := $(TOP).gds $(TOP).lef $(TOP)_ss.lib $(TOP)_tt.lib $(TOP)_ff.lib \
    $(TOP).v $(TOP).spef $(TOP)_func.sdc $(TOP)_shift.sdc
FLAT_REPORTS := $(foreach mode,func shift,$(mode)_setup_ss.rpt $(mode)_hold_ff.rpt $(mode)_summary.txt \
    $(mode)_bus_paths.txt $(mode)_bus_paths.rpt)
HANDOFF_SPARES := $(BUILD)/spares/$(SLICE).csv $(BUILD)/spares/$(TOP).csv

.PHONY: handoff
handoff: handoff-slice handoff-top flat-timing-routed pin-orders spare-tables
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(SLICE) $(HANDOFF)/$(TOP) $(HANDOFF)/flat $(HANDOFF)/spares
	cp $(addprefix $(SLICE_BUILD)/handoff/,$(SLICE_VIEWS_OUT)) $(HANDOFF)/$(SLICE)/
	cp $(addprefix $(TOP_BUILD)/handoff/,$(TOP_VIEWS_OUT)) $(HANDOFF)/$(TOP)/
	cp $(addprefix $(TOP_BUILD)/flat/route/,$(FLAT_REPORTS)) $(HANDOFF)/flat/
	cp -r $(PIN_ORDERS) $(HANDOFF)/pin_orders
	cp $(HANDOFF_SPARES) $(HANDOFF)/spares/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(HANDOFF_NAME), $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"

# Sign-off
# Both levels of both builds from synthesis to GDS, the 128-service build
# first, the sign-off command on each and the project's own checks. VARIANT
# given on the command line signs off that build alone. It stays out of CI.
.PHONY: signoff
signoff:
	scripts/signoff.sh $(if $(filter command line,$(origin VARIANT)),$(or $(VARIANT),default))

clean:
	rm -rf $(SLICE_BUILD) $(TOP_BUILD)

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
SLICE_BUILD := $(BUILD)/ssm_slice
TOP_BUILD := $(BUILD)/icefall_ssm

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
MACROS := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64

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

synth-slice: $(SLICE_SYNTH)/ssm_slice.v

$(SLICE_SYNTH)/ssm_slice.v: $(call sums,$(SLICE_RTL) constraints/slice/func.sdc $(SYNTH_SCRIPT) tools/tools.mk)
	rm -rf $(SLICE_SYNTH)
	mkdir -p $(SLICE_SYNTH)
	$(SYNTH) $(SYNTH_SCRIPT) top=ssm_slice out=$(SLICE_SYNTH) sdc=constraints/slice/func.sdc \
	    threads=$(SYNTH_THREADS) $(SLICE_RTL) 2>&1 | tee $(SLICE_SYNTH)/synth.log
	cp constraints/slice/func.sdc $(SLICE_SYNTH)/ssm_slice.sdc
	cat $(SLICE_SYNTH)/reports/summary.txt

# The top sees each slice as a hardened black box.
synth-top: $(TOP_SYNTH)/icefall_ssm.v

$(TOP_SYNTH)/icefall_ssm.v: $(call sums,$(TOP_RTL) constraints/top/func.sdc $(SYNTH_SCRIPT) tools/tools.mk)
	rm -rf $(TOP_SYNTH)
	mkdir -p $(TOP_SYNTH)
	$(SYNTH) $(SYNTH_SCRIPT) top=icefall_ssm out=$(TOP_SYNTH) sdc=constraints/top/func.sdc \
	    blackbox=ssm_slice threads=$(SYNTH_THREADS) $(TOP_RTL) 2>&1 | tee $(TOP_SYNTH)/synth.log
	cp constraints/top/func.sdc $(TOP_SYNTH)/icefall_ssm.sdc
	cat $(TOP_SYNTH)/reports/summary.txt

# Equivalence
SLICE_EQUIVALENCE = $(or $(realpath $(BUILD)),$(error $(BUILD) is missing))/ssm_slice/equivalence/synth

equivalence-slice: $(SLICE_SYNTH)/ssm_slice.v
	$(call EQUIVALENCE,ssm_slice,$<,$(SLICE_SYNTH)/stages,synth,$(SLICE_EQUIVALENCE),$(SLICE_RTL))

# The last netlist of the flow that CI runs: the placed slice
SLICE_PLACE_EQUIVALENCE = $(or $(realpath $(BUILD)),$(error $(BUILD) is missing))/ssm_slice/equivalence/place

.PHONY: equivalence-slice-place
equivalence-slice-place: $(SLICE_BUILD)/place/ssm_slice.odb
	$(call EQUIVALENCE_LAYOUT,ssm_slice,$(SLICE_BUILD)/place/ssm_slice.v,$(SLICE_SYNTH)/stages,$(SLICE_PLACE_EQUIVALENCE),$(SLICE_RTL))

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

# Where the power goes at both levels, from their sign-off folders
include scripts/power_study.mk

# Floorplan check of the placed top
.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_BUILD)/place/check_floorplan.log

$(TOP_BUILD)/place/check_floorplan.log: $(TOP_BUILD)/place/icefall_ssm.odb \
        $(call sums,scripts/check_floorplan.tcl flow/top/settings.tcl)
	CHECK_DEF=$(TOP_BUILD)/place/icefall_ssm.def CHECK_LEFS=$(SLICE_LEF) $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl 2>&1 | tee $@.running
	mv $@.running $@

# Continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# Flow guard
# A constraint that matches nothing fails the placement stages.
.PHONY: flow-guard flow-guard-bad

flow-guard: $(SLICE_BUILD)/place/ssm_slice.odb $(TOP_BUILD)/place/icefall_ssm.odb
	scripts/flow_guard.sh $(SLICE_BUILD)/place/place.log $(TOP_BUILD)/place/place.log

# The guard must be seen to fail on a bad SDC.
flow-guard-bad: $(SLICE_BUILD)/place/ssm_slice.odb
	mkdir -p $(BUILD)/flow_guard_bad
	$(PNR) tests/cases/flow_guard_read.tcl > $(BUILD)/flow_guard_bad/read.log 2>&1
	! scripts/flow_guard.sh $(BUILD)/flow_guard_bad/read.log

# Hand-off
# Every view of both levels, the flat timing reports, the pin orders and the
# spare tables, in one folder with its SHA-256 list. The release's own hash
# list (signoff/release_1.4.sha256) comes from make release-sums.
HANDOFF_NAME ?= release_1.4
HANDOFF ?= $(BUILD)/handoff/$(HANDOFF_NAME)
SLICE_VIEWS_OUT := ssm_slice.gds ssm_slice.lef ssm_slice_ss.lib ssm_slice_tt.lib ssm_slice_ff.lib ssm_slice.v \
    ssm_slice.spef ssm_slice_func.sdc ssm_slice_shift.sdc
TOP_VIEWS_OUT := icefall_ssm.gds icefall_ssm.lef icefall_ssm_ss.lib icefall_ssm_tt.lib icefall_ssm_ff.lib \
    icefall_ssm.v icefall_ssm.spef icefall_ssm_func.sdc icefall_ssm_shift.sdc
FLAT_REPORTS := $(foreach mode,func shift,$(mode)_setup_ss.rpt $(mode)_hold_ff.rpt $(mode)_summary.txt \
    $(mode)_bus_paths.txt $(mode)_bus_paths.rpt)
HANDOFF_SPARES := $(BUILD)/spares/ssm_slice.csv $(BUILD)/spares/icefall_ssm.csv

.PHONY: handoff
handoff: handoff-slice handoff-top flat-timing-routed pin-orders spare-tables
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ssm_slice $(HANDOFF)/icefall_ssm $(HANDOFF)/flat $(HANDOFF)/spares
	cp $(addprefix $(SLICE_BUILD)/handoff/,$(SLICE_VIEWS_OUT)) $(HANDOFF)/ssm_slice/
	cp $(addprefix $(TOP_BUILD)/handoff/,$(TOP_VIEWS_OUT)) $(HANDOFF)/icefall_ssm/
	cp $(addprefix $(TOP_BUILD)/flat/route/,$(FLAT_REPORTS)) $(HANDOFF)/flat/
	cp -r $(PIN_ORDERS) $(HANDOFF)/pin_orders
	cp $(HANDOFF_SPARES) $(HANDOFF)/spares/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(HANDOFF_NAME), $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"

# Sign-off
# Both levels from synthesis to GDS, the sign-off command on each and the
# project's own checks. It stays out of CI.
.PHONY: signoff
signoff:
	scripts/signoff.sh

clean:
	rm -rf $(SLICE_BUILD) $(TOP_BUILD)

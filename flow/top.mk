# Layout of the top level

BUILD ?= build
TOP_BUILD ?= $(BUILD)/icefall_ssm
SLICE_BUILD ?= $(BUILD)/ssm_slice
TOP_SYNTH ?= $(TOP_BUILD)/synth

# The stage scripts take their folders from these.
export TOP_OUT ?= $(abspath $(TOP_BUILD))
export SLICE_OUT ?= $(abspath $(SLICE_BUILD))
export TOP_NETLIST ?= $(abspath $(TOP_SYNTH))/icefall_ssm.v

SLICE_ABSTRACT ?= $(SLICE_BUILD)/abstract
export SLICE_LEF ?= $(SLICE_ABSTRACT)/ssm_slice.lef
export SLICE_LIB_SS ?= $(SLICE_ABSTRACT)/ssm_slice_ss.lib
export SLICE_LIB_FF ?= $(SLICE_ABSTRACT)/ssm_slice_ff.lib

TOP_FLOORPLAN := $(TOP_BUILD)/floorplan
TOP_PLACE := $(TOP_BUILD)/place
TOP_FLAT := $(TOP_BUILD)/flat/place
TOP_LAYOUT_SCRIPTS := flow/top/settings.tcl $(wildcard flow/common/*.tcl)

.PHONY: floorplan-top place-top flat-timing picture-top

# Floorplan, power grid and scan flops
floorplan-top: $(TOP_FLOORPLAN)/icefall_ssm.odb

$(TOP_FLOORPLAN)/icefall_ssm.odb: $(TOP_SYNTH)/icefall_ssm.v $(SLICE_LEF) \
        $(call sums,flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_LAYOUT_SCRIPTS))
	rm -rf $(TOP_FLOORPLAN)
	mkdir -p $(TOP_FLOORPLAN)
	$(PNR) flow/top/floorplan.tcl 2>&1 | tee $(TOP_FLOORPLAN)/floorplan.log

# Placement of the top logic and its scan chains
place-top: $(TOP_PLACE)/icefall_ssm.odb

$(TOP_PLACE)/icefall_ssm.odb: $(TOP_FLOORPLAN)/icefall_ssm.odb $(SLICE_LIB_SS) $(SLICE_LIB_FF) \
        $(call sums,constraints/top/func.sdc flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/bus_paths.tcl \
        $(TOP_LAYOUT_SCRIPTS))
	rm -rf $(TOP_PLACE)
	mkdir -p $(TOP_PLACE)
	$(PNR) flow/top/place.tcl 2>&1 | tee $(TOP_PLACE)/place.log

# Flat timing of both levels at placement, one run a mode
flat-timing: $(TOP_FLAT)/func_bus_paths.txt $(TOP_FLAT)/shift_bus_paths.txt

$(TOP_FLAT)/ssm_slice.spef: $(SLICE_BUILD)/place/ssm_slice.odb $(call sums,scripts/flat_timing.tcl)
	mkdir -p $(TOP_FLAT)
	FLAT_ESTIMATE=$< FLAT_SPEF=$@ $(PNR) scripts/flat_timing.tcl 2>&1 | tee $(TOP_FLAT)/estimate.log

$(TOP_FLAT)/%_bus_paths.txt: $(TOP_PLACE)/icefall_ssm.odb $(SLICE_BUILD)/place/ssm_slice.odb \
        $(TOP_FLAT)/ssm_slice.spef $(SUM_DIR)/constraints/top/%.sdc.sum \
        $(call sums,scripts/flat_timing.tcl flow/top/bus_paths.tcl $(TOP_LAYOUT_SCRIPTS))
	FLAT_MODE=$* $(PNR) scripts/flat_timing.tcl 2>&1 | tee $(TOP_FLAT)/$*.log

# Picture of the placed top
picture-top: $(TOP_PLACE)/icefall_ssm.png

$(TOP_PLACE)/icefall_ssm.png: $(TOP_PLACE)/icefall_ssm.odb $(call sums,flow/top/picture.tcl)
	QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_init -no_splash -exit \
	    flow/top/picture.tcl 2>&1 | tee $(TOP_PLACE)/picture.log

# Layout of the top level

BUILD ?= build
TOP_BUILD ?= $(BUILD)/$(TOP)
SLICE_BUILD ?= $(BUILD)/$(SLICE)
TOP_SYNTH ?= $(TOP_BUILD)/synth

# The stage scripts take their folders from these.
export TOP_OUT := $(abspath $(TOP_BUILD))
export SLICE_OUT := $(abspath $(SLICE_BUILD))
export TOP_NETLIST := $(abspath $(TOP_SYNTH))/$(TOP).v

# The top is laid out on the slice's hand-off views.
SLICE_ABSTRACT ?= $(SLICE_BUILD)/handoff
export SLICE_LEF := $(SLICE_ABSTRACT)/$(SLICE).lef
export SLICE_LIB_SS := $(SLICE_ABSTRACT)/$(SLICE)_ss.lib
export SLICE_LIB_FF := $(SLICE_ABSTRACT)/$(SLICE)_ff.lib
export SLICE_LIB_TT := $(SLICE_ABSTRACT)/$(SLICE)_tt.lib

TOP_FLOORPLAN := $(TOP_BUILD)/floorplan
TOP_PLACE := $(TOP_BUILD)/place
TOP_FLAT := $(TOP_BUILD)/flat/place
TOP_LAYOUT_SCRIPTS := flow/top/settings.tcl $(if $(VARIANT),flow/top/settings_$(VARIANT).tcl) $(wildcard flow/common/*.tcl)

.PHONY: floorplan-top place-top flat-timing picture-top

# Floorplan, power grid and scan flops
floorplan-top: $(TOP_FLOORPLAN)/$(TOP).odb

$(TOP_FLOORPLAN)/$(TOP).odb: $(TOP_SYNTH)/$(TOP).v $(SLICE_LEF) \
        $(call sums,flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_LAYOUT_SCRIPTS))
	rm -rf $(TOP_FLOORPLAN)
	mkdir -p $(TOP_FLOORPLAN)
	$(PNR) flow/top/floorplan.tcl 2>&1 | tee $(TOP_FLOORPLAN)/floorplan.log

# Placement of the top logic and its scan chains
place-top: $(TOP_PLACE)/$(TOP).odb

$(TOP_PLACE)/$(TOP).odb: $(TOP_FLOORPLAN)/$(TOP).odb $(SLICE_LIB_SS) $(SLICE_LIB_FF) \
        $(call sums,constraints/top/func.sdc flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/bus_paths.tcl \
        $(TOP_LAYOUT_SCRIPTS))
	rm -rf $(TOP_PLACE)
	mkdir -p $(TOP_PLACE)
	$(PNR) flow/top/place.tcl 2>&1 | tee $(TOP_PLACE)/place.log

# Flat timing of both levels at placement, one run a mode
flat-timing: $(TOP_FLAT)/func_bus_paths.txt $(TOP_FLAT)/shift_bus_paths.txt

$(TOP_FLAT)/$(SLICE).spef: $(SLICE_BUILD)/place/$(SLICE).odb $(call sums,scripts/flat_timing.tcl)
	mkdir -p $(TOP_FLAT)
	FLAT_ESTIMATE=$< FLAT_SPEF=$@ $(PNR) scripts/flat_timing.tcl 2>&1 | tee $(TOP_FLAT)/estimate.log

$(TOP_FLAT)/%_bus_paths.txt: $(TOP_PLACE)/$(TOP).odb $(SLICE_BUILD)/place/$(SLICE).odb \
        $(TOP_FLAT)/$(SLICE).spef $(SUM_DIR)/constraints/top/%.sdc.sum \
        $(call sums,scripts/flat_timing.tcl flow/top/bus_paths.tcl $(TOP_LAYOUT_SCRIPTS))
	FLAT_MODE=$* $(PNR) scripts/flat_timing.tcl 2>&1 | tee $(TOP_FLAT)/$*.log

# Picture of the placed top
picture-top: $(TOP_PLACE)/$(TOP).png

$(TOP_PLACE)/$(TOP).png: $(TOP_PLACE)/$(TOP).odb $(call sums,flow/top/picture.tcl)
	QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_init -no_splash -exit \
	    flow/top/picture.tcl 2>&1 | tee $(TOP_PLACE)/picture.log

# Clock tree, routing and final views
TOP_CTS := $(TOP_BUILD)/cts
TOP_ROUTE := $(TOP_BUILD)/route
TOP_FINISH := $(TOP_BUILD)/finish
TOP_HANDOFF := $(TOP_BUILD)/handoff
TOP_SDCS := constraints/top/func.sdc constraints/top/shift.sdc
SLICE_GDS ?= $(SLICE_BUILD)/handoff/$(SLICE).gds
TOP_KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
TOP_VIEWS := $(TOP).v $(TOP).spef $(TOP)_func.sdc $(TOP)_shift.sdc
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: cts-top route-top finish-top gds-top handoff-top picture-top-routed flat-timing-routed

cts-top: $(TOP_CTS)/$(TOP).odb

$(TOP_CTS)/$(TOP).odb: $(TOP_PLACE)/$(TOP).odb $(SLICE_LIB_SS) $(SLICE_LIB_FF) \
        $(call sums,$(TOP_SDCS) flow/top/cts.tcl flow/top/bus_paths.tcl $(TOP_LAYOUT_SCRIPTS))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PNR) flow/top/cts.tcl 2>&1 | tee $(@D)/cts.log

route-top: $(TOP_ROUTE)/$(TOP).odb

$(TOP_ROUTE)/$(TOP).odb: $(TOP_CTS)/$(TOP).odb \
        $(call sums,$(TOP_SDCS) flow/top/route.tcl flow/top/bus_paths.tcl $(TOP_LAYOUT_SCRIPTS))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PNR) flow/top/route.tcl 2>&1 | tee $(@D)/route.log

# Final timing in both modes and the views that go with the GDS
finish-top: $(TOP_FINISH)/$(TOP).odb

$(TOP_FINISH)/$(TOP).odb: $(TOP_ROUTE)/$(TOP).odb $(SLICE_LIB_TT) \
        $(call sums,$(TOP_SDCS) flow/top/finish.tcl flow/top/bus_paths.tcl $(TOP_LAYOUT_SCRIPTS))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PNR) flow/top/finish.tcl 2>&1 | tee $(@D)/finish.log

# The top's GDS holds the slice's own GDS in each of the eight places.
gds-top: $(TOP_HANDOFF)/$(TOP).gds

$(TOP_HANDOFF)/$(TOP).gds: $(TOP_FINISH)/$(TOP).odb $(SLICE_GDS) $(SLICE_LEF) \
        $(call sums,scripts/gds_merge_top.py)
	mkdir -p $(@D)
	$(PYTHON) scripts/gds_merge_top.py --def $(TOP_FINISH)/$(TOP).def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_LEF)) \
	    $(addprefix --gds ,$(TOP_KIT_GDS)) --block $(SLICE)=$(SLICE_GDS) \
	    --allow-empty 'fake.*' --output $@ 2>&1 | tee $(TOP_FINISH)/gds.log

handoff-top: $(TOP_HANDOFF)/$(TOP).gds $(addprefix $(TOP_HANDOFF)/,$(TOP_VIEWS)) $(TOP_HANDOFF)/$(TOP).lef

# Liberty of the top for each corner, each in a session of its own, and its
# LEF with the slow one
TOP_CORNERS := ff tt ss

$(TOP_HANDOFF)/$(TOP).lef: $(TOP_FINISH)/$(TOP).odb $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF) \
        $(call sums,$(TOP_SDCS) flow/top/views.tcl $(TOP_LAYOUT_SCRIPTS))
	rm -rf $(TOP_BUILD)/views $@ $(TOP_CORNERS:%=$(TOP_HANDOFF)/$(TOP)_%.lib)
	mkdir -p $(TOP_BUILD)/views $(TOP_HANDOFF)
	for corner in $(TOP_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(TOP_HANDOFF)) \
	        $(PNR) flow/top/views.tcl 2>&1 | tee $(TOP_BUILD)/views/views_$$corner.log; \
	done

$(addprefix $(TOP_HANDOFF)/,$(TOP_VIEWS)): $(TOP_HANDOFF)/%: $(TOP_FINISH)/$(TOP).odb
	mkdir -p $(@D)
	cp $(TOP_FINISH)/views/$* $@

# Picture of the routed top
picture-top-routed: $(TOP_FINISH)/$(TOP).png

$(TOP_FINISH)/$(TOP).png: $(TOP_FINISH)/$(TOP).odb $(call sums,flow/top/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_FINISH)/$(TOP).def PICTURE_PNG=$@ \
	    openroad -threads $(PNR_THREADS) -no_init -no_splash -exit flow/top/picture.tcl \
	    2>&1 | tee $(TOP_FINISH)/picture.log

# Flat timing of both routed levels, one run a mode
# Each level's own flow extracts its routed parasitics with the platform's
# rules, and the slice's are read once for every instance.
SLICE_ROUTED ?= $(SLICE_BUILD)/finish
TOP_FLAT_ROUTED := $(TOP_BUILD)/flat/route

flat-timing-routed: flat-timing-routed-func flat-timing-routed-shift

.PHONY: flat-timing-routed-func flat-timing-routed-shift flat-timing-bad
flat-timing-routed-func: $(TOP_FLAT_ROUTED)/func_bus_paths.txt
flat-timing-routed-shift: $(TOP_FLAT_ROUTED)/shift_bus_paths.txt

$(TOP_FLAT_ROUTED)/%_bus_paths.txt: $(TOP_FINISH)/$(TOP).odb $(SLICE_ROUTED)/$(SLICE).odb \
        $(SUM_DIR)/constraints/top/%.sdc.sum \
        $(call sums,scripts/flat_timing.tcl flow/top/bus_paths.tcl $(TOP_LAYOUT_SCRIPTS))
	mkdir -p $(@D)
	FLAT_MODE=$* FLAT_STAGE=route FLAT_SLICE_STAGE=$(notdir $(SLICE_ROUTED)) \
	    FLAT_TOP_NETLIST=$(abspath $(TOP_FINISH))/views/$(TOP).v \
	    $(PNR) scripts/flat_timing.tcl 2>&1 | tee $(@D)/$*.log

# The flat run must be seen to fail on constraints that no path meets.
flat-timing-bad: $(TOP_FINISH)/$(TOP).odb $(SLICE_ROUTED)/$(SLICE).odb
	mkdir -p $(BUILD)/flat_timing_bad
	! FLAT_MODE=func FLAT_STAGE=route FLAT_SLICE_STAGE=$(notdir $(SLICE_ROUTED)) \
	    FLAT_TOP_NETLIST=$(abspath $(TOP_FINISH))/views/$(TOP).v FLAT_OUT=$(abspath $(BUILD))/flat_timing_bad \
	    TOP_SDC_FUNC=$(abspath tests/cases/flat_timing_tight.sdc) \
	    $(PNR) scripts/flat_timing.tcl > $(BUILD)/flat_timing_bad/func.log 2>&1
	grep -E '^flat func FAIL setup_ss -' $(BUILD)/flat_timing_bad/func.log

# Floorplan check of the routed top
.PHONY: check-floorplan-top-finish
check-floorplan-top-finish: $(TOP_FINISH)/check_floorplan.log

$(TOP_FINISH)/check_floorplan.log: $(TOP_FINISH)/$(TOP).odb \
        $(call sums,scripts/check_floorplan.tcl flow/top/settings.tcl $(if $(VARIANT),flow/top/settings_$(VARIANT).tcl))
	CHECK_DEF=$(TOP_FINISH)/$(TOP).def CHECK_LEFS=$(SLICE_LEF) $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl 2>&1 | tee $@.running
	mv $@.running $@

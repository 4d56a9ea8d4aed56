# Slice layout from the floorplan to the hand-off views

OPENROAD ?= openroad
SLICE_BUILD ?= build/$(SLICE)
SLICE_NETLIST ?= $(SLICE_BUILD)/synth/$(SLICE).v
SLICE_SDCS := constraints/slice/func.sdc constraints/slice/shift.sdc
SLICE_COMMON := $(wildcard flow/common/*.tcl) flow/slice/settings.tcl $(if $(VARIANT),flow/slice/settings_$(VARIANT).tcl)
SLICE_FLOORPLAN_FLOW := $(SLICE_COMMON) $(addprefix flow/slice/,floorplan.tcl macros.tcl pins.tcl grid.tcl)
SLICE_PLACE_FLOW := $(SLICE_COMMON) flow/slice/place.tcl flow/slice/bus_paths.tcl
SLICE_TRIAL_FLOW := $(SLICE_COMMON) flow/slice/cts_trial.tcl flow/slice/bus_paths.tcl
SLICE_ABSTRACT_FLOW := $(SLICE_COMMON) flow/slice/abstract.tcl
SLICE_ENV := SLICE_OUT=$(abspath $(SLICE_BUILD)) SLICE_NETLIST=$(abspath $(SLICE_NETLIST))
SLICE_ABSTRACT_SOURCE ?= cts_trial

.PHONY: floorplan-slice place-slice cts-slice-trial abstract-slice check-floorplan-slice picture-slice \
    check-floorplan-bad

floorplan-slice: $(SLICE_BUILD)/floorplan/$(SLICE).odb
place-slice: $(SLICE_BUILD)/place/$(SLICE).odb $(SLICE_BUILD)/place/$(SLICE).png \
    $(SLICE_BUILD)/place/check_floorplan.log
cts-slice-trial: place-slice $(SLICE_BUILD)/cts_trial/$(SLICE).odb $(SLICE_BUILD)/cts_trial/$(SLICE).png \
    $(SLICE_BUILD)/cts_trial/check_floorplan.log
abstract-slice: $(SLICE_BUILD)/abstract/$(SLICE).lef

$(SLICE_BUILD)/floorplan/$(SLICE).odb: $(SLICE_NETLIST) $(call sums,$(SLICE_FLOORPLAN_FLOW))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SLICE_ENV) $(PNR) flow/slice/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(SLICE_BUILD)/place/$(SLICE).odb: $(SLICE_BUILD)/floorplan/$(SLICE).odb $(call sums,$(SLICE_SDCS) $(SLICE_PLACE_FLOW))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SLICE_ENV) $(PNR) flow/slice/place.tcl 2>&1 | tee $(@D)/place.log

$(SLICE_BUILD)/cts_trial/$(SLICE).odb: $(SLICE_BUILD)/place/$(SLICE).odb $(call sums,$(SLICE_SDCS) $(SLICE_TRIAL_FLOW))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SLICE_ENV) $(PNR) flow/slice/cts_trial.tcl 2>&1 | tee $(@D)/cts_trial.log

# One session for each corner, and the LEF with the slow one
$(SLICE_BUILD)/abstract/$(SLICE).lef: $(SLICE_BUILD)/$(SLICE_ABSTRACT_SOURCE)/$(SLICE).odb \
        $(call sums,$(SLICE_SDCS) $(SLICE_ABSTRACT_FLOW))
	rm -rf $(@D)
	mkdir -p $(@D)
	for corner in ff tt ss; do \
	    $(SLICE_ENV) ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) \
	        $(PNR) flow/slice/abstract.tcl 2>&1 | tee $(@D)/abstract_$$corner.log; \
	done

# Project checks and pictures on a stage's DEF
SLICE_CHECKED := $(SLICE_BUILD)/place/check_floorplan.log $(SLICE_BUILD)/cts_trial/check_floorplan.log \
    $(SLICE_BUILD)/finish/check_floorplan.log
SLICE_PICTURES := $(SLICE_BUILD)/place/$(SLICE).png $(SLICE_BUILD)/cts_trial/$(SLICE).png \
    $(SLICE_BUILD)/route/$(SLICE).png

$(SLICE_CHECKED): $(SLICE_BUILD)/%/check_floorplan.log: $(SLICE_BUILD)/%/$(SLICE).odb \
        $(call sums,scripts/check_floorplan.tcl flow/slice/settings.tcl $(if $(VARIANT),flow/slice/settings_$(VARIANT).tcl))
	CHECK_DEF=$(SLICE_BUILD)/$*/$(SLICE).def $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl 2>&1 | tee $@.running
	mv $@.running $@

$(SLICE_PICTURES): $(SLICE_BUILD)/%/$(SLICE).png: $(SLICE_BUILD)/%/$(SLICE).odb $(call sums,scripts/layout_picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_BUILD)/$*/$(SLICE).def PICTURE_PNG=$@ \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl

check-floorplan-slice: $(SLICE_BUILD)/place/check_floorplan.log

.PHONY: check-floorplan-slice-finish
check-floorplan-slice-finish: $(SLICE_BUILD)/finish/check_floorplan.log

picture-slice: $(SLICE_BUILD)/place/$(SLICE).png

# The check must be seen to fail on a layout that breaks its rules.
check-floorplan-bad:
	! CHECK_DEF=tests/cases/check_floorplan_bad_slice.def $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl

# Clock tree, routing, ECO and fill of the slice, and its hand-off views
SLICE_CTS_FLOW := $(SLICE_COMMON) flow/slice/cts.tcl flow/slice/bus_paths.tcl
SLICE_ROUTE_FLOW := $(SLICE_COMMON) flow/slice/route.tcl flow/slice/bus_paths.tcl
SLICE_ECO_FLOW := $(SLICE_COMMON) flow/slice/eco.tcl flow/slice/bus_paths.tcl $(HOLD_REPAIR_HOOK:$(CURDIR)/%=%)
SLICE_FINISH_FLOW := $(SLICE_COMMON) flow/slice/finish.tcl flow/slice/bus_paths.tcl
SLICE_VIEWS_FLOW := $(SLICE_COMMON) flow/slice/views.tcl
SLICE_HANDOFF := $(SLICE_BUILD)/handoff
SLICE_CORNERS := ff tt ss

.PHONY: cts-slice route-slice eco-slice finish-slice views-slice spef-slice gds-slice handoff-slice

cts-slice: $(SLICE_BUILD)/cts/$(SLICE).odb
route-slice: $(SLICE_BUILD)/route/$(SLICE).odb $(SLICE_BUILD)/route/$(SLICE).png
eco-slice: $(SLICE_BUILD)/eco/$(SLICE).odb
finish-slice: $(SLICE_BUILD)/finish/$(SLICE).odb $(SLICE_BUILD)/finish/check_floorplan.log
views-slice: $(SLICE_HANDOFF)/$(SLICE).lef
spef-slice: $(SLICE_HANDOFF)/$(SLICE).spef
gds-slice: $(SLICE_HANDOFF)/$(SLICE).gds
handoff-slice: views-slice spef-slice gds-slice $(SLICE_HANDOFF)/$(SLICE).v \
    $(SLICE_HANDOFF)/$(SLICE)_func.sdc $(SLICE_HANDOFF)/$(SLICE)_shift.sdc

$(SLICE_BUILD)/cts/$(SLICE).odb: $(SLICE_BUILD)/place/$(SLICE).odb $(call sums,$(SLICE_SDCS) $(SLICE_CTS_FLOW))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SLICE_ENV) $(PNR) flow/slice/cts.tcl 2>&1 | tee $(@D)/cts.log

$(SLICE_BUILD)/route/$(SLICE).odb: $(SLICE_BUILD)/cts/$(SLICE).odb $(call sums,$(SLICE_SDCS) $(SLICE_ROUTE_FLOW))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SLICE_ENV) $(PNR) flow/slice/route.tcl 2>&1 | tee $(@D)/route.log

$(SLICE_BUILD)/eco/$(SLICE).odb: $(SLICE_BUILD)/route/$(SLICE).odb $(call sums,$(SLICE_SDCS) $(SLICE_ECO_FLOW))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SLICE_ENV) $(PNR) flow/slice/eco.tcl 2>&1 | tee $(@D)/eco.log

$(SLICE_BUILD)/finish/$(SLICE).odb: $(SLICE_BUILD)/eco/$(SLICE).odb $(call sums,$(SLICE_SDCS) $(SLICE_FINISH_FLOW))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SLICE_ENV) $(PNR) flow/slice/finish.tcl 2>&1 | tee $(@D)/finish.log

# One session for each corner, and the LEF with the slow one. Each session
# also measures the clock at its corner and fails on a limit.
$(SLICE_HANDOFF)/$(SLICE).lef: $(SLICE_BUILD)/finish/$(SLICE).odb $(call sums,$(SLICE_SDCS) $(SLICE_VIEWS_FLOW))
	rm -rf $(SLICE_BUILD)/views $(SLICE_HANDOFF)/$(SLICE).lef $(SLICE_CORNERS:%=$(SLICE_HANDOFF)/$(SLICE)_%.lib)
	mkdir -p $(SLICE_BUILD)/views $(SLICE_HANDOFF)
	for corner in $(SLICE_CORNERS); do \
	    $(SLICE_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(SLICE_HANDOFF)) \
	        $(PNR) flow/slice/views.tcl 2>&1 | tee $(SLICE_BUILD)/views/views_$$corner.log; \
	done

$(SLICE_HANDOFF)/$(SLICE).spef $(SLICE_HANDOFF)/$(SLICE).v: $(SLICE_HANDOFF)/%: $(SLICE_BUILD)/finish/$(SLICE).odb
	mkdir -p $(@D)
	cp $(SLICE_BUILD)/finish/$* $@

# Constraints of each mode as the timer resolves them on the finished slice
$(SLICE_HANDOFF)/$(SLICE)_%.sdc: $(SLICE_BUILD)/finish/$(SLICE).odb \
        $(call sums,constraints/slice/%.sdc $(SLICE_COMMON) flow/slice/sdc.tcl)
	mkdir -p $(@D) $(SLICE_BUILD)/sdc
	$(SLICE_ENV) SDC_MODE=$* VIEW_DIR=$(abspath $(SLICE_HANDOFF)) \
	    $(PNR) flow/slice/sdc.tcl 2>&1 | tee $(SLICE_BUILD)/sdc/$*.log

# GDS
# The kit has no layout of the three memories, so they stay empty cells
# that sign-off takes as black boxes.
PYTHON ?= $(or $(PYTHON_EXE),python3)
SLICE_GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
SLICE_EMPTY_CELLS := $(subst $(space),|,$(MACROS))

$(SLICE_HANDOFF)/$(SLICE).gds: $(SLICE_BUILD)/finish/$(SLICE).odb $(call sums,scripts/gds_merge.py)
	mkdir -p $(@D)
	$(PYTHON) scripts/gds_merge.py --def $(SLICE_BUILD)/finish/$(SLICE).def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(SLICE_GDS_CELLS)) --allow-empty '$(SLICE_EMPTY_CELLS)' \
	    --output $@ 2>&1 | tee $(SLICE_BUILD)/finish/gds_merge.log

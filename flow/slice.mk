# Slice layout up to the sizing trial, and its views for the top

OPENROAD ?= openroad
SLICE_BUILD ?= build/ssm_slice
SLICE_NETLIST ?= $(SLICE_BUILD)/synth/ssm_slice.v
SLICE_SDCS := constraints/slice/func.sdc constraints/slice/shift.sdc
SLICE_COMMON := $(wildcard flow/common/*.tcl) flow/slice/settings.tcl
SLICE_FLOORPLAN_FLOW := $(SLICE_COMMON) $(addprefix flow/slice/,floorplan.tcl macros.tcl pins.tcl grid.tcl)
SLICE_PLACE_FLOW := $(SLICE_COMMON) flow/slice/place.tcl flow/slice/bus_paths.tcl
SLICE_TRIAL_FLOW := $(SLICE_COMMON) flow/slice/cts_trial.tcl flow/slice/bus_paths.tcl
SLICE_ABSTRACT_FLOW := $(SLICE_COMMON) flow/slice/abstract.tcl
SLICE_ENV := SLICE_OUT=$(abspath $(SLICE_BUILD)) SLICE_NETLIST=$(abspath $(SLICE_NETLIST))
SLICE_ABSTRACT_SOURCE ?= cts_trial

.PHONY: floorplan-slice place-slice cts-slice-trial abstract-slice check-floorplan-slice picture-slice \
    check-floorplan-bad

floorplan-slice: $(SLICE_BUILD)/floorplan/ssm_slice.odb
place-slice: $(SLICE_BUILD)/place/ssm_slice.odb $(SLICE_BUILD)/place/ssm_slice.png \
    $(SLICE_BUILD)/place/check_floorplan.log
cts-slice-trial: place-slice $(SLICE_BUILD)/cts_trial/ssm_slice.odb $(SLICE_BUILD)/cts_trial/ssm_slice.png \
    $(SLICE_BUILD)/cts_trial/check_floorplan.log
abstract-slice: $(SLICE_BUILD)/abstract/ssm_slice.lef

$(SLICE_BUILD)/floorplan/ssm_slice.odb: $(SLICE_NETLIST) $(call sums,$(SLICE_FLOORPLAN_FLOW))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SLICE_ENV) $(PNR) flow/slice/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(SLICE_BUILD)/place/ssm_slice.odb: $(SLICE_BUILD)/floorplan/ssm_slice.odb $(call sums,$(SLICE_SDCS) $(SLICE_PLACE_FLOW))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SLICE_ENV) $(PNR) flow/slice/place.tcl 2>&1 | tee $(@D)/place.log

$(SLICE_BUILD)/cts_trial/ssm_slice.odb: $(SLICE_BUILD)/place/ssm_slice.odb $(call sums,$(SLICE_SDCS) $(SLICE_TRIAL_FLOW))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SLICE_ENV) $(PNR) flow/slice/cts_trial.tcl 2>&1 | tee $(@D)/cts_trial.log

# One session for each corner, and the LEF with the slow one
$(SLICE_BUILD)/abstract/ssm_slice.lef: $(SLICE_BUILD)/$(SLICE_ABSTRACT_SOURCE)/ssm_slice.odb \
        $(call sums,$(SLICE_SDCS) $(SLICE_ABSTRACT_FLOW))
	rm -rf $(@D)
	mkdir -p $(@D)
	for corner in ff tt ss; do \
	    $(SLICE_ENV) ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) \
	        $(PNR) flow/slice/abstract.tcl 2>&1 | tee $(@D)/abstract_$$corner.log; \
	done

# Project checks and pictures on a stage's DEF
SLICE_CHECKED := $(SLICE_BUILD)/place/check_floorplan.log $(SLICE_BUILD)/cts_trial/check_floorplan.log
SLICE_PICTURES := $(SLICE_BUILD)/place/ssm_slice.png $(SLICE_BUILD)/cts_trial/ssm_slice.png

$(SLICE_CHECKED): $(SLICE_BUILD)/%/check_floorplan.log: $(SLICE_BUILD)/%/ssm_slice.odb \
        $(call sums,scripts/check_floorplan.tcl flow/slice/settings.tcl)
	CHECK_DEF=$(SLICE_BUILD)/$*/ssm_slice.def $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl 2>&1 | tee $@.running
	mv $@.running $@

$(SLICE_PICTURES): $(SLICE_BUILD)/%/ssm_slice.png: $(SLICE_BUILD)/%/ssm_slice.odb $(call sums,scripts/layout_picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_BUILD)/$*/ssm_slice.def PICTURE_PNG=$@ \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl

check-floorplan-slice: $(SLICE_BUILD)/place/check_floorplan.log

picture-slice: $(SLICE_BUILD)/place/ssm_slice.png

# The check must be seen to fail on a layout that breaks its rules.
check-floorplan-bad:
	! CHECK_DEF=tests/cases/check_floorplan_bad_slice.def $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl

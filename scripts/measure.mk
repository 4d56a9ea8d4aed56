# Targets that sign-off does not measure, on a stage's DEF

BUILD ?= build
OPENROAD ?= openroad
SLICE_BUILD ?= $(BUILD)/$(SLICE)
TOP_BUILD ?= $(BUILD)/$(TOP)
SLICE_LEF ?= $(SLICE_BUILD)/handoff/$(SLICE).lef
MEASURE_THREADS ?= 2
MEASURE_ROOT ?= $(BUILD)

# STAGE names the stage to measure. Without it the latest routed stage that
# has a DEF is taken, else the placement.
# $(call measure_stage,FOLDER,DESIGN,ROUTED STAGES LATEST FIRST)
measure_stage = $(or $(STAGE),$(firstword $(foreach stage,$(3),$(if $(wildcard $(1)/$(stage)/$(2).def),$(stage)))),place)

MEASURE_SLICE_STAGE = $(call measure_stage,$(SLICE_BUILD),$(SLICE),finish eco route)
MEASURE_TOP_STAGE = $(call measure_stage,$(TOP_BUILD),$(TOP),finish route)

# $(call measure_run,DEF,FOLDER,EXTRA ENVIRONMENT) writes FOLDER/targets.txt,
# one session log for each corner beside it, and its own output to
# FOLDER/measure.log. It fails when a target fails, because the shell's
# pipefail keeps the session's exit code through tee.
define measure_run
test -f $(1) || { echo "measure: $(1) does not exist"; exit 1; }
mkdir -p $(2)
$(3) CHECK_DEF=$(1) MEASURE_OUT=$(2)/targets.txt MEASURE_THREADS=$(MEASURE_THREADS) \
    $(OPENROAD) -threads $(MEASURE_THREADS) -no_init -no_splash -exit scripts/measure_targets.tcl \
    2>&1 | tee $(2)/measure.log | grep -v -E '^\[(INFO|WARNING) '
endef

.PHONY: measure-slice measure-top measure-bad

measure-slice:
	$(call measure_run,$(SLICE_BUILD)/$(MEASURE_SLICE_STAGE)/$(SLICE).def,$(MEASURE_ROOT)/$(SLICE)/$(MEASURE_SLICE_STAGE))

# The slices are read as their abstract, and timed by the slice Liberty that
# the top's layout takes (SLICE_LIB_SS, SLICE_LIB_TT, SLICE_LIB_FF).
measure-top:
	$(call measure_run,$(TOP_BUILD)/$(MEASURE_TOP_STAGE)/$(TOP).def,$(MEASURE_ROOT)/$(TOP)/$(MEASURE_TOP_STAGE),CHECK_LEFS=$(SLICE_LEF))

# The script must be seen to fail on a slice whose SLVT share is over the
# limit, with that target alone failed. The case takes the name of the
# build's slice, so that the script reads that build's settings.
MEASURE_CASE := tests/cases/measure_slvt_slice.def
MEASURE_BAD := $(BUILD)/measure_bad

measure-bad:
	mkdir -p $(MEASURE_BAD)
	sed 's/^DESIGN ssm_slice ;/DESIGN $(SLICE) ;/' $(MEASURE_CASE) > $(MEASURE_BAD)/$(SLICE).def
	status=0; CHECK_DEF=$(MEASURE_BAD)/$(SLICE).def MEASURE_OUT=$(MEASURE_BAD)/targets.txt \
	    $(OPENROAD) -threads $(MEASURE_THREADS) -no_init -no_splash -exit scripts/measure_targets.tcl \
	    > $(MEASURE_BAD)/measure.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|NOT MEASURED) ' $(MEASURE_BAD)/measure.log || true; \
	if [ $$status -ne 1 ] || ! grep -qx 'verdict_vt_mix FAIL' $(MEASURE_BAD)/targets.txt \
	    || ! grep -qx 'targets_failed 1' $(MEASURE_BAD)/targets.txt; then \
	    echo "measure-bad: the bad layout was not rejected on its Vt mix alone"; exit 1; \
	fi

# Timing of the memory clock gates on the signed-off slice: each gate's clock
# and its macro pin's, the advance on the mean register, and the setup slack
# of the gate enable and of the macro's own enable
.PHONY: memory-gates
memory-gates:
	$(PNR) scripts/memory_gates.tcl

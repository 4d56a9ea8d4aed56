# Where the power goes at both levels, read from their sign-off folders and final layouts

BUILD ?= build
SLICE_BUILD ?= $(BUILD)/$(SLICE)
TOP_BUILD ?= $(BUILD)/$(TOP)
PYTHON ?= python3

POWER_STUDY_OUT ?= $(BUILD)/power_study$(VARIANT_SUFFIX)
POWER_STUDY_THREADS ?= 2
POWER_SLICE_SIGNOFF ?= $(BUILD)/signoff/$(SLICE)
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
POWER_SLICE_LAYOUT ?= $(SLICE_BUILD)/finish
POWER_TOP_LAYOUT ?= $(TOP_BUILD)/finish
POWER_SLICE_SPEF ?= $(POWER_SLICE_SIGNOFF)/parasitics/SS.spef
POWER_TOP_SPEF ?= $(POWER_TOP_SIGNOFF)/parasitics/SS.spef
POWER_SLICE_VIEWS ?= $(SLICE_BUILD)/handoff

# figures: the power must cover the window that the workload run prints.
# whole: the power covers the whole run, as releases 1.2 and 1.3 were measured.
POWER_STUDY_WINDOW ?= figures

power-study power-study-bad: PNR_THREADS = $(POWER_STUDY_THREADS)

# $(call power_study,LEVEL,DESIGN,NAME) reads the POWER_NAME_* variables. The
# slack session writes DESIGN_slack.tsv and the study DESIGN.txt.
define power_study
mkdir -p $(POWER_STUDY_OUT); \
SLACK_LEVEL=$(1) SLACK_LAYOUT=$(POWER_$(3)_LAYOUT)/$(2).def SLACK_SPEF=$(POWER_$(3)_SPEF) \
    SLACK_OUT=$(POWER_STUDY_OUT)/$(2)_slack.tsv $(POWER_$(3)_SESSION) \
    $(PNR) scripts/power_slack.tcl > $(POWER_STUDY_OUT)/$(2)_slack.log 2>&1; \
grep '^power_slack ' $(POWER_STUDY_OUT)/$(2)_slack.log \
    || echo "power_slack $(2) FAIL the session stopped, see $(POWER_STUDY_OUT)/$(2)_slack.log"; \
grep -q '^power_slack .* PASS ' $(POWER_STUDY_OUT)/$(2)_slack.log \
    && $(PYTHON) scripts/power_study.py --level $(2) --signoff $(POWER_$(3)_SIGNOFF) --layout $(POWER_$(3)_LAYOUT) \
        --slack $(POWER_STUDY_OUT)/$(2)_slack.tsv $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
        --limits signoff/$(2).limits.toml --window $(POWER_STUDY_WINDOW) $(POWER_$(3)_OPTIONS) \
        --out $(POWER_STUDY_OUT)/$(2).txt
endef

# The top reads each slice as its abstract and its slow Liberty.
POWER_TOP_SESSION = SLACK_BLOCK_LEFS=$(POWER_SLICE_VIEWS)/$(SLICE).lef SLACK_BLOCK_LIBS=$(POWER_SLICE_VIEWS)/$(SLICE)_ss.lib
POWER_TOP_OPTIONS = --lef $(POWER_SLICE_VIEWS)/$(SLICE).lef --block-report $(SLICE)=$(POWER_SLICE_SIGNOFF)/report.json

.PHONY: power-study power-study-bad

# Both levels run, and the target fails after the second if either failed.
power-study:
	status=0; \
	$(call power_study,slice,$(SLICE),SLICE) || status=1; \
	$(call power_study,top,$(TOP),TOP) || status=1; \
	exit $$status

# A small slice in tests/cases/power_study passes, and copies of it with one
# fault each must fail for that fault: a missing file, a line that does not
# parse, a report without its power figures, a run without its window, two
# logs of the run that disagree, and a slack session without parasitics. The
# case is a slice of the default build, ssm_slice, in every build.
POWER_CASE := tests/cases/power_study
POWER_BAD := $(BUILD)/power_study_bad

# $(call power_case,CASE) runs the study on POWER_BAD/CASE and leaves its exit code in status.
power_case = status=0; $(PYTHON) scripts/power_study.py --level ssm_slice --signoff $(POWER_BAD)/$(1)/signoff \
    --layout $(POWER_CASE)/layout --slack $(POWER_CASE)/slack.tsv $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) \
    --out $(POWER_BAD)/$(1)/ssm_slice.txt > $(POWER_BAD)/$(1).log 2>&1 || status=$$?; cat $(POWER_BAD)/$(1).log

# $(call power_fault,CASE,EXPECTED TEXT)
define power_fault
$(call power_case,$(1)); \
if [ $$status -ne 1 ] || ! grep -qF -- '$(2)' $(POWER_BAD)/$(1).log \
        || ! tail -n 1 $(POWER_BAD)/$(1).log | grep -q '^power_study: FAIL, ssm_slice: '; then \
    echo "power-study-bad: the case $(1) was not rejected with '$(2)'"; exit 1; \
fi
endef

POWER_CASES := good missing unparsed section window disagree

power-study-bad:
	rm -rf $(POWER_BAD)
	for case in $(POWER_CASES); do mkdir -p $(POWER_BAD)/$$case && cp -r $(POWER_CASE)/signoff $(POWER_BAD)/$$case/; done
	rm $(POWER_BAD)/missing/signoff/activity/activity.tcl
	printf 'u_engine.count[1]$$_DFF_P_\tSDFHx1_ASAP7_75t_L\t1.2e-06\t0.0\t2.5e-09\n' \
	    >> $(POWER_BAD)/unparsed/signoff/power/instances.tsv
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    del report["checks"]["power"]["figures"]["clock_power_mw"]; json.dump(report, open(sys.argv[1], "w"))' \
	    $(POWER_BAD)/section/signoff/report.json
	sed -i '/^FIGURE window_start_ns /d' $(POWER_BAD)/window/signoff/activity/run.log \
	    '$(POWER_BAD)/window/signoff/bench/run.test=workload,seed=1.log'
	sed -i 's/^FIGURE window_data_words .*/FIGURE window_data_words 1000/' \
	    '$(POWER_BAD)/disagree/signoff/bench/run.test=workload,seed=1.log'
	$(call power_case,good); \
	if [ $$status -ne 0 ] || ! grep -qE '^power_study: ssm_slice [0-9.]+ mW in the window, [0-9]+ tables, ' \
	        $(POWER_BAD)/good.log; then \
	    echo "power-study-bad: the good case did not pass"; exit 1; \
	fi
	$(call power_fault,missing,activity.tcl is missing)
	$(call power_fault,unparsed,instances.tsv line 15: 5 fields$(comma) 6 expected)
	$(call power_fault,section,no figure clock_power_mw in the power check)
	$(call power_fault,window,no FIGURE window_start_ns)
	$(call power_fault,disagree,FIGURE window_data_words is 1020.0 in $(POWER_BAD)/disagree/signoff/activity/run.log)
	status=0; SLICE=ssm_slice SLACK_LEVEL=slice SLACK_LAYOUT=$(POWER_CASE)/layout/ssm_slice.def \
	    SLACK_SPEF=$(POWER_BAD)/none.spef SLACK_OUT=$(POWER_BAD)/slack.tsv $(PNR) scripts/power_slack.tcl \
	    > $(POWER_BAD)/slack.log 2>&1 || status=$$?; \
	grep '^power_slack ' $(POWER_BAD)/slack.log || true; \
	if [ $$status -eq 0 ] || ! grep -qF 'power_slack ssm_slice FAIL no spef' $(POWER_BAD)/slack.log \
	        || [ -e $(POWER_BAD)/slack.tsv ]; then \
	    echo "power-study-bad: the slack session without parasitics was not refused"; exit 1; \
	fi
	@echo "power-study-bad: the good case passed, and 5 faulty copies and the session without parasitics were refused"

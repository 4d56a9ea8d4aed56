# Four-state start-up and scan shift checks

BUILD ?= build
CHECKS := $(BUILD)/checks$(VARIANT_SUFFIX)
PYTHON ?= python3

CHECK_MODELS := $(sort $(wildcard macros/models/*.v))
RTL_DIR ?= rtl
CHECK_SLICE_RTL := $(sort $(wildcard $(RTL_DIR)/common/*.sv)) $(sort $(wildcard $(RTL_DIR)/slice/*.sv))
CHECK_TOP_RTL := $(CHECK_SLICE_RTL) $(sort $(wildcard $(RTL_DIR)/top/*.sv))

# Kit cells are modelled from the slow Liberty files at run time, and cells
# with no logic (taps, fillers) from the cell LEFs. The project's own models
# take precedence.
CHECK_LIBERTY = $(SLOW_LIBS)
CHECK_CELL_LEFS = $(CELL_LEFS)
cell_models = $(PYTHON) scripts/fourstate/liberty_models.py $(addprefix --liberty ,$(CHECK_LIBERTY)) \
    $(addprefix --lef ,$(CHECK_CELL_LEFS)) $(addprefix --skip ,$(CHECK_MODELS)) -o $(1) $(2)

# The build's defines, which name the levels and give their size, as a
# source file that goes before the RTL and the benches. The default build
# has none.
CHECK_DEFINES := $(if $(BUILD_DEFINES),$(CHECKS)/build_defines.sv)
define_pairs = $(subst =, ,$(subst $(comma), ,$(BUILD_DEFINES)))

$(CHECKS)/build_defines.sv: FORCE
	@mkdir -p $(@D)
	@printf '`define %s %s\n' $(define_pairs) | cmp -s - $@ || printf '`define %s %s\n' $(define_pairs) > $@

# $(call check_passed,LOG,WORD) follows a run that left its exit code in
# status. It prints the summary and needs exit code 0 and the line WORD PASS,
# so a run that stopped early or tripped an assertion fails.
check_passed = grep -E '^(fourstate|scan):|^(FOURSTATE|SCAN) ' $(1) || true; \
    if [ $$status -ne 0 ] || ! grep -qx '$(2) PASS' $(1); then tail -40 $(1); echo "$(1): FAILED"; exit 1; fi

# $(call check_failed,LOG,WORD) needs a bench that ran to its verdict and
# rejected the input, not one that failed to build.
check_failed = grep -m 10 ERROR $(1) || true; grep -E '^(fourstate|scan):|^(FOURSTATE|SCAN) ' $(1) || true; \
    if [ $$status -eq 0 ] || ! grep -q '^$(2) FAIL' $(1); then echo "$(1): the bad input was not rejected"; exit 1; fi

.PHONY: fourstate-rtl fourstate-gates scan-shift fourstate-bad-case scan-bad-case

# Four-state runs
FOURSTATE_SLICE_NETLIST ?= $(BUILD)/$(SLICE)/synth/$(SLICE).v
FOURSTATE_TOP_NETLIST ?= $(BUILD)/$(TOP)/synth/$(TOP).v

fourstate-rtl: $(CHECK_DEFINES)
	mkdir -p $(CHECKS)/fourstate
	status=0; $(call FOURSTATE_RUN,fourstate_slice_tb,$(CHECK_DEFINES) $(CHECK_MODELS) $(CHECK_SLICE_RTL) \
	    scripts/fourstate/slice_tb.sv,$(CHECKS)/fourstate/rtl_slice.log) || status=$$?; \
	$(call check_passed,$(CHECKS)/fourstate/rtl_slice.log,FOURSTATE)
	status=0; $(call FOURSTATE_RUN,fourstate_top_tb,$(CHECK_DEFINES) $(CHECK_MODELS) $(CHECK_TOP_RTL) \
	    scripts/fourstate/top_tb.sv,$(CHECKS)/fourstate/rtl_top.log) || status=$$?; \
	$(call check_passed,$(CHECKS)/fourstate/rtl_top.log,FOURSTATE)

# The top's netlist keeps the slice as a module, and the slice's netlist fills it.
fourstate-gates: $(FOURSTATE_SLICE_NETLIST) $(FOURSTATE_TOP_NETLIST) $(CHECK_DEFINES)
	mkdir -p $(CHECKS)/fourstate
	$(call cell_models,$(CHECKS)/fourstate/cells.v,$(FOURSTATE_SLICE_NETLIST) $(FOURSTATE_TOP_NETLIST))
	status=0; $(call GATE_RUN,fourstate_slice_tb,$(CHECK_DEFINES) $(CHECK_MODELS) $(CHECKS)/fourstate/cells.v \
	    $(FOURSTATE_SLICE_NETLIST) scripts/fourstate/slice_tb.sv,$(CHECKS)/fourstate/gates_slice.log) || status=$$?; \
	$(call check_passed,$(CHECKS)/fourstate/gates_slice.log,FOURSTATE)
	status=0; $(call GATE_RUN,fourstate_top_tb,$(CHECK_DEFINES) $(CHECK_MODELS) $(CHECKS)/fourstate/cells.v \
	    $(FOURSTATE_SLICE_NETLIST) $(FOURSTATE_TOP_NETLIST) scripts/fourstate/top_tb.sv,\
	    $(CHECKS)/fourstate/gates_top.log) || status=$$?; \
	$(call check_passed,$(CHECKS)/fourstate/gates_top.log,FOURSTATE)

# The top without the reset of ports_open must fail.
FOURSTATE_CASE := tests/cases/fourstate_missing_reset/ssm_reset_sync.sv

fourstate-bad-case: $(CHECK_DEFINES)
	mkdir -p $(CHECKS)/cases
	status=0; $(call FOURSTATE_RUN,fourstate_top_tb,$(CHECK_DEFINES) $(CHECK_MODELS) \
	    $(filter-out rtl/top/ssm_reset_sync.sv,$(CHECK_TOP_RTL)) $(FOURSTATE_CASE) scripts/fourstate/top_tb.sv,\
	    $(CHECKS)/cases/fourstate_missing_reset.log) || status=$$?; \
	$(call check_failed,$(CHECKS)/cases/fourstate_missing_reset.log,FOURSTATE)

# Scan shift
# The netlists are those the placement writes beside its database, with
# every chain stitched. The lengths that the layout reports are compared
# with the measured ones when the reports are there.
SCAN_SLICE_DB ?= $(BUILD)/$(SLICE)/place/$(SLICE).odb
SCAN_TOP_DB ?= $(BUILD)/$(TOP)/place/$(TOP).odb
SCAN_SLICE_NETLIST = $(SCAN_SLICE_DB:.odb=.v)
SCAN_TOP_NETLIST = $(SCAN_TOP_DB:.odb=.v)
SCAN_SLICE_REPORT = $(dir $(SCAN_SLICE_DB))figures.txt
SCAN_TOP_REPORT = $(dir $(SCAN_TOP_DB))scan_chains.txt
SCAN_BLOCKS := --block u_slice0:4 --block u_slice1:8 --block u_slice2:12 --block u_slice3:16 \
    --block u_slice4:20 --block u_slice5:24 --block u_slice6:28 --block u_slice7:32

slice_lengths = $$(awk '$$1 == "scan_chain_lengths" { print $$2 }' $(SCAN_SLICE_REPORT) 2>/dev/null)
top_lengths = $$(awk '$$1 == "chain" { printf "%s,", $$3 }' $(SCAN_TOP_REPORT) 2>/dev/null)

scan-shift: $(SCAN_SLICE_DB) $(SCAN_TOP_DB)
	mkdir -p $(CHECKS)/scan
	$(call cell_models,$(CHECKS)/scan/cells.v,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST))
	$(PYTHON) scripts/scan/scan_bench.py --top $(SLICE) -o $(CHECKS)/scan/slice_tb.sv $(SCAN_SLICE_NETLIST)
	slice=$(slice_lengths); status=0; \
	$(call GATE_RUN,scan_shift_tb,$(CHECK_MODELS) $(CHECKS)/scan/cells.v $(SCAN_SLICE_NETLIST) \
	    scripts/scan/scan_checker.sv $(CHECKS)/scan/slice_tb.sv,$(CHECKS)/scan/slice.log,\
	    $${slice:++scan_lengths=$$slice}) || status=$$?; \
	$(call check_passed,$(CHECKS)/scan/slice.log,SCAN)
	$(PYTHON) scripts/scan/scan_bench.py --top $(TOP) $(SCAN_BLOCKS) -o $(CHECKS)/scan/top_tb.sv \
	    $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	slice=$(slice_lengths); lengths=$(top_lengths); status=0; \
	if [ -n "$$slice" ] && [ -n "$$lengths" ]; then \
	    for copy in 0 1 2 3 4 5 6 7; do lengths="$$lengths$$slice,"; done; \
	else \
	    lengths=; \
	fi; \
	$(call GATE_RUN,scan_shift_tb,$(CHECK_MODELS) $(CHECKS)/scan/cells.v $(SCAN_TOP_NETLIST) \
	    $(SCAN_SLICE_NETLIST) scripts/scan/scan_checker.sv $(CHECKS)/scan/top_tb.sv,$(CHECKS)/scan/top.log,\
	    $${lengths:++scan_lengths=$$lengths}) || status=$$?; \
	$(call check_passed,$(CHECKS)/scan/top.log,SCAN)

# A small netlist passes, and its copy with one scan input tied low must fail.
SCAN_CASE := tests/cases/scan_broken_chain

scan-bad-case:
	mkdir -p $(CHECKS)/cases
	$(call cell_models,$(CHECKS)/cases/scan_cells.v,$(SCAN_CASE)/stitched.v $(SCAN_CASE)/broken.v)
	for netlist in stitched broken; do \
	    $(PYTHON) scripts/scan/scan_bench.py --top scan_case -o $(CHECKS)/cases/scan_$${netlist}_tb.sv \
	        $(SCAN_CASE)/$$netlist.v || exit 1; \
	done
	status=0; $(call GATE_RUN,scan_shift_tb,$(CHECK_MODELS) $(CHECKS)/cases/scan_cells.v $(SCAN_CASE)/stitched.v \
	    scripts/scan/scan_checker.sv $(CHECKS)/cases/scan_stitched_tb.sv,$(CHECKS)/cases/scan_stitched.log,\
	    +scan_lengths=3$(comma)4) || status=$$?; \
	$(call check_passed,$(CHECKS)/cases/scan_stitched.log,SCAN)
	status=0; $(call GATE_RUN,scan_shift_tb,$(CHECK_MODELS) $(CHECKS)/cases/scan_cells.v $(SCAN_CASE)/broken.v \
	    scripts/scan/scan_checker.sv $(CHECKS)/cases/scan_broken_tb.sv,$(CHECKS)/cases/scan_broken.log,\
	    +scan_lengths=3$(comma)4) || status=$$?; \
	$(call check_failed,$(CHECKS)/cases/scan_broken.log,SCAN)

# Floorplan check of a 64-service slice
# Its second bank hangs below its column and its second calendar is turned,
# facing the core edge, so that the macro rule alone must fail, for those
# three faults.
FLOORPLAN_STACKED_CASE := tests/cases/check_floorplan_bad_slice_s64.def
FLOORPLAN_STACKED_LINE := FAIL macro_orientation: 7 macros, 5 on the outer edge and 1 stacked below them, \
    0 facing pairs, 1 faults {calendar1 pins face 0.01 um}

.PHONY: check-floorplan-stacked-bad
check-floorplan-stacked-bad:
	mkdir -p $(CHECKS)/cases
	status=0; CHECK_DEF=$(FLOORPLAN_STACKED_CASE) MACROS='fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64' \
	    MACRO_LEFS= $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > $(CHECKS)/cases/floorplan_stacked.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) |^check_floorplan:' $(CHECKS)/cases/floorplan_stacked.log || true; \
	if [ $$status -ne 1 ] || ! grep -qxF '$(FLOORPLAN_STACKED_LINE)' $(CHECKS)/cases/floorplan_stacked.log \
	        || [ "$$(grep -c '^FAIL ' $(CHECKS)/cases/floorplan_stacked.log)" != 1 ]; then \
	    echo "check-floorplan-stacked-bad: the slice was not refused on its macros alone"; exit 1; \
	fi

# Assertions of the slice RTL
# Each case breaks the invariant that one assertion guards, and the slice
# bench must then stop on an assertion.
ASSERTION_BENCH := model/ssm_slice_model.sv tb/slice_tb.sv

# $(call assertion_case,CASE,MODULE,PLUSARGS)
define assertion_case
status=0; $(call BENCH_RUN,slice_tb,$(CHECK_DEFINES) $(CHECK_MODELS) \
    $(filter-out rtl/slice/$(2).sv,$(CHECK_SLICE_RTL)) tests/cases/$(1)/$(2).sv $(ASSERTION_BENCH),\
    $(CHECKS)/cases/$(1).log,+period_ns=0.941 $(3)) || status=$$?; \
if [ $$status -eq 0 ] || ! grep -q '$(SIM_ASSERTION_FAILED)' $(CHECKS)/cases/$(1).log; then \
    echo "assertions-bad: $(1) did not stop the bench on an assertion"; exit 1; \
fi; \
grep -m 1 '$(SIM_ASSERTION_FAILED)' $(CHECKS)/cases/$(1).log
endef

.PHONY: assertions-bad
assertions-bad: $(CHECK_DEFINES)
	mkdir -p $(CHECKS)/cases
	$(call assertion_case,ingress_ready_unguarded,ssm_ingress,+test=services +seed=10)
	$(call assertion_case,ingress_no_drop_check,ssm_ingress,+test=overflow +seed=2)
	$(call assertion_case,cfg_waiting_held,ssm_slice_cfg,+test=config +seed=5)

# Latency per slice
# Read from the top's bench and gate runs in its sign-off folder.
LATENCY_RUNS ?= $(BUILD)/signoff/$(TOP)

LATENCY_LIMITS := signoff/$(TOP).limits.toml

.PHONY: latency-table latency-bad
latency-table:
	$(PYTHON) scripts/latency_table.py --limits $(LATENCY_LIMITS) $(LATENCY_RUNS)/bench $(LATENCY_RUNS)/gatesim

# Slices that differ, and a slice without figures, must each be refused.
latency-bad:
	mkdir -p $(CHECKS)/cases
	! $(PYTHON) scripts/latency_table.py --limits $(LATENCY_LIMITS) tests/cases/latency_unequal.log \
	    > $(CHECKS)/cases/latency_unequal.log
	grep -q 'the word latency differs between slices' $(CHECKS)/cases/latency_unequal.log
	! $(PYTHON) scripts/latency_table.py --limits $(LATENCY_LIMITS) tests/cases/latency_slice_missing.log \
	    > $(CHECKS)/cases/latency_slice_missing.log
	grep -q 'no latency for slice 4' $(CHECKS)/cases/latency_slice_missing.log

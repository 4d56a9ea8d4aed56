# Spare-cell islands of both levels and their hand-off tables

BUILD ?= build
SLICE_BUILD ?= $(BUILD)/$(SLICE)
TOP_BUILD ?= $(BUILD)/$(TOP)
OPENROAD ?= openroad
PYTHON ?= python3

SLICE_FINISH_DEF ?= $(SLICE_BUILD)/finish/$(SLICE).def
TOP_FINISH_DEF ?= $(TOP_BUILD)/finish/$(TOP).def
# Islands of each build: the 128-service slice has 8 by 4, the 64-service
# slice 5 by 4, and the tops six or four over the top region and four in the
# west strip.
ifeq ($(VARIANT),s64)
SLICE_SPARE_ISLANDS ?= 20
TOP_SPARE_ISLANDS ?= 8
else
SLICE_SPARE_ISLANDS ?= 32
TOP_SPARE_ISLANDS ?= 10
endif
SLICE_SPARE_PLAN ?= $(SLICE_BUILD)/place/spare_plan.csv
TOP_SPARE_PLAN ?= $(TOP_BUILD)/place/spare_plan.csv
SPARES ?= $(BUILD)/spares

# Used-spare lists of a metal change, one a level. Without a list every
# spare must be free, as in the current base layout.
SLICE_USED_SPARES ?=
TOP_USED_SPARES ?=

# STAGE picks the layout stage to check (finish unless given). At the
# placement the spare flops are still on the clk port's own net.
spare_stage = $(or $(STAGE),finish)
spare_def = $(if $(filter finish,$(spare_stage)),$(2),$(1)/$(spare_stage)/$(notdir $(2)))
SPARE_SLICE_DEF = $(call spare_def,$(SLICE_BUILD),$(SLICE_FINISH_DEF))
SPARE_TOP_DEF = $(call spare_def,$(TOP_BUILD),$(TOP_FINISH_DEF))

# The macro LEFs, and the slice's at the top, tell which nets drive a used
# spare's inputs.
# $(call spare_check,DEF,PLAN,ISLANDS,OPTIONS)
spare_check = $(PYTHON) scripts/spare_check.py --def $(1) --plan $(2) --islands $(3) \
    $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(4)

.PHONY: spare-check spare-tables spare-check-bad spare-scan-bad

# Both levels run, and the target fails after the second if either failed.
spare-check:
	mkdir -p $(SPARES)
	status=0; \
	$(call spare_check,$(SPARE_SLICE_DEF),$(SLICE_SPARE_PLAN),$(SLICE_SPARE_ISLANDS),\
	    $(addprefix --used ,$(SLICE_USED_SPARES))) > $(SPARES)/$(SLICE)_$(spare_stage).log 2>&1 || status=1; \
	cat $(SPARES)/$(SLICE)_$(spare_stage).log; \
	$(call spare_check,$(SPARE_TOP_DEF),$(TOP_SPARE_PLAN),$(TOP_SPARE_ISLANDS),\
	    --lef $(SLICE_LEF) $(addprefix --used ,$(TOP_USED_SPARES))) > $(SPARES)/$(TOP)_$(spare_stage).log 2>&1 || status=1; \
	cat $(SPARES)/$(TOP)_$(spare_stage).log; \
	exit $$status

# Tables come from the final layouts alone, and only from a passing check.
spare-tables:
	mkdir -p $(SPARES)
	$(call spare_check,$(SLICE_FINISH_DEF),$(SLICE_SPARE_PLAN),$(SLICE_SPARE_ISLANDS),--table $(SPARES)/$(SLICE).csv)
	$(call spare_check,$(TOP_FINISH_DEF),$(TOP_SPARE_PLAN),$(TOP_SPARE_ISLANDS),--table $(SPARES)/$(TOP).csv)
	@echo "spare_tables: $$(awk 'END { print NR - 1 }' $(SPARES)/$(SLICE).csv) cells in $(SPARES)/$(SLICE).csv," \
	    "$$(awk 'END { print NR - 1 }' $(SPARES)/$(TOP).csv) cells in $(SPARES)/$(TOP).csv"

# Bad copies of the slice's layout and plan, each with one fault that the
# check must report in exactly this line. The used-spare cases wire island
# 7 as a change would and read the lists in SPARE_USED.
SPARE_BAD := $(BUILD)/spare_check_bad
SPARE_USED := tests/cases/spare_used
SPARE_BAD_MISSING := spare_i03_inv_2: missing
SPARE_BAD_MOVED := spare_i02_nand2_1: centre (2.322, 0.945) um is off the box of island 2
SPARE_BAD_INPUT := spare_i04_nor2_1 B: on net rst_n, not on the tie-low spare_i04_tielo_1 L
SPARE_BAD_LOAD := spare_i05_nand2_1 Y: drives 1 load on net eco_load_a (eco_load_1 A)
SPARE_BAD_CLOCK := spare_i06_dff_1 CLK: on net rst_n, not on the clock tree of clk (rst_n is not a clock net)
SPARE_BAD_PLAN = plan: $(shell echo $$(($(SLICE_SPARE_ISLANDS) - 1))) islands, $(SLICE_SPARE_ISLANDS) expected
SPARE_BAD_USED_TIED := spare_i07_oai22_1: listed as used, but still tied low and open
SPARE_BAD_FREE_CONNECTED := spare_i07_nand2_2 Y: drives 1 load on net eco_free (eco_load_2 A)
SPARE_BAD_NOT_SPARE := used list: u_engine.u_state.u_macro is not a spare cell of the layout
SPARE_BAD_FLOATING := spare_i07_nor2_1 B: floating
SPARE_BAD_UNDRIVEN := spare_i07_nor2_1 B: on net eco_undriven, which has no driver

# $(call spare_case,CASE,DEF,PLAN,EXPECTED LINE,OPTIONS)
define spare_case
status=0; $(call spare_check,$(2),$(3),$(SLICE_SPARE_ISLANDS),$(5)) > $(SPARE_BAD)/$(1).log 2>&1 || status=$$?; \
cat $(SPARE_BAD)/$(1).log; \
if [ $$status -ne 1 ] || ! grep -qxF '$(4)' $(SPARE_BAD)/$(1).log \
        || ! tail -n 1 $(SPARE_BAD)/$(1).log | grep -q '^spare_check: FAIL, $(SLICE): '; then \
    echo "spare-check-bad: the case $(1) was not rejected with '$(4)'"; exit 1; \
fi
endef

spare-check-bad:
	rm -rf $(SPARE_BAD)
	$(PYTHON) scripts/spare_check_cases.py --def $(SPARE_SLICE_DEF) --plan $(SLICE_SPARE_PLAN) --out $(SPARE_BAD) \
	    --only missing moved input load clock plan used free_connected used_floating used_undriven
	$(call spare_case,missing,$(SPARE_BAD)/missing.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_MISSING))
	$(call spare_case,moved,$(SPARE_BAD)/moved.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_MOVED))
	$(call spare_case,input,$(SPARE_BAD)/input.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_INPUT))
	$(call spare_case,load,$(SPARE_BAD)/load.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_LOAD))
	$(call spare_case,clock,$(SPARE_BAD)/clock.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_CLOCK))
	$(call spare_case,plan,$(SPARE_SLICE_DEF),$(SPARE_BAD)/plan_short.csv,$(SPARE_BAD_PLAN))
	$(call spare_check,$(SPARE_BAD)/used.def,$(SLICE_SPARE_PLAN),$(SLICE_SPARE_ISLANDS),--used $(SPARE_USED)/used.spares) \
	    2>&1 | tee $(SPARE_BAD)/used.log
	$(call spare_case,used_tied,$(SPARE_BAD)/used.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_USED_TIED),\
	    --used $(SPARE_USED)/used_tied.spares)
	$(call spare_case,free_connected,$(SPARE_BAD)/free_connected.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_FREE_CONNECTED),\
	    --used $(SPARE_USED)/used.spares)
	$(call spare_case,not_spare,$(SPARE_BAD)/used.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_NOT_SPARE),\
	    --used $(SPARE_USED)/not_spare.spares)
	$(call spare_case,used_floating,$(SPARE_BAD)/used_floating.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_FLOATING),\
	    --used $(SPARE_USED)/used.spares)
	$(call spare_case,used_undriven,$(SPARE_BAD)/used_undriven.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_UNDRIVEN),\
	    --used $(SPARE_USED)/used.spares)

# The scan checks leave out a spare flop only while it is free (D on its
# island's tie-low, QN open), and a plain flop under any other name still
# fails them. The floorplan check reads the slice's layout with a spare flop
# renamed, with the flop of island 7 put into a chain link behind its
# multiplexer, and with that flop used but on no chain. The spare check
# passes both of the latter, so only the chain cover finds the second. The
# bench writer and the simulator take the small scan case with a used spare
# flop on chain 0 and with it taken off, and the stitched case with a plain
# flop.
SPARE_SCAN_BAD := $(BUILD)/spare_scan_bad
SPARE_SCAN_CASE := tests/cases/scan_broken_chain/stitched.v
SPARE_CHAIN_CASE := tests/cases/scan_spare_chain
SPARE_CHAIN_SUMMARY := scan_bench: scan_case, 2 chains, 7 scan flops, 1 used spare flops, \
    1 spare flops left out (off the chains by design, D tied low)

# $(call floorplan_case,CASE) leaves the check's exit code in status.
floorplan_case = status=0; CHECK_DEF=$(SPARE_SCAN_BAD)/$(1).def $(OPENROAD) -no_init -no_splash -exit \
    scripts/check_floorplan.tcl > $(SPARE_SCAN_BAD)/$(1).log 2>&1 || status=$$?; \
    grep -E '^(PASS|FAIL) chain_cover|^check_floorplan:' $(SPARE_SCAN_BAD)/$(1).log || true

spare-scan-bad:
	rm -rf $(SPARE_SCAN_BAD)
	$(PYTHON) scripts/spare_check_cases.py --def $(SPARE_SLICE_DEF) --out $(SPARE_SCAN_BAD) \
	    --only renamed_flop scan_spare scan_spare_off
	$(call floorplan_case,renamed_flop); \
	if [ $$status -eq 0 ] || ! grep -qE '^FAIL chain_cover: .*, 1 without scan, [0-9]+ spare flops left out ' \
	        $(SPARE_SCAN_BAD)/renamed_flop.log; then \
	    echo "spare-scan-bad: the renamed spare flop was not refused"; exit 1; \
	fi
	$(call floorplan_case,scan_spare); \
	if [ $$status -ne 0 ] || ! grep -qE '^PASS chain_cover: [0-9]+ scan flops, 1 used spare flops, 0 on no chain, ' \
	        $(SPARE_SCAN_BAD)/scan_spare.log; then \
	    echo "spare-scan-bad: the spare flop on its chain was not accepted"; exit 1; \
	fi
	$(call floorplan_case,scan_spare_off); \
	if [ $$status -eq 0 ] || ! grep -qE '^FAIL chain_cover: .*, 1 on no chain \(spare_i07_dff_1\), ' \
	        $(SPARE_SCAN_BAD)/scan_spare_off.log; then \
	    echo "spare-scan-bad: the used spare flop on no chain was not refused"; exit 1; \
	fi
	for case in scan_spare scan_spare_off; do \
	    $(call spare_check,$(SPARE_SCAN_BAD)/$$case.def,$(SLICE_SPARE_PLAN),$(SLICE_SPARE_ISLANDS),\
	        --used $(SPARE_USED)/scan_spare.spares) || exit 1; \
	done
	sed "/^endmodule/i\\ DFFHQNx1_ASAP7_75t_L extra_dff_1 (.CLK(clk), .D(), .QN());" $(SPARE_SCAN_CASE) \
	    > $(SPARE_SCAN_BAD)/extra_dff_1.v
	status=0; $(PYTHON) scripts/scan/scan_bench.py --top scan_case -o $(SPARE_SCAN_BAD)/extra_tb.sv \
	    $(SPARE_SCAN_BAD)/extra_dff_1.v > $(SPARE_SCAN_BAD)/extra.log 2>&1 || status=$$?; \
	cat $(SPARE_SCAN_BAD)/extra.log; \
	if [ $$status -eq 0 ] || ! grep -qx 'scan_bench: 1 flops or latches of scan_case have no scan input' \
	        $(SPARE_SCAN_BAD)/extra.log; then \
	    echo "spare-scan-bad: the plain flop was not refused"; exit 1; \
	fi
	$(call cell_models,$(SPARE_SCAN_BAD)/cells.v,$(SPARE_CHAIN_CASE)/spare_chain.v $(SPARE_CHAIN_CASE)/off_chain.v)
	for netlist in spare_chain off_chain; do \
	    $(PYTHON) scripts/scan/scan_bench.py --top scan_case -o $(SPARE_SCAN_BAD)/$${netlist}_tb.sv \
	        $(SPARE_CHAIN_CASE)/$$netlist.v 2>&1 | tee $(SPARE_SCAN_BAD)/$${netlist}_bench.log; \
	done
	grep -qx '$(SPARE_CHAIN_SUMMARY)' $(SPARE_SCAN_BAD)/spare_chain_bench.log
	grep -qx 'scan_bench: used spare flop spare_i01_dff_1 of scan_case is on no chain' \
	    $(SPARE_SCAN_BAD)/off_chain_bench.log
	status=0; $(call GATE_RUN,scan_shift_tb,$(CHECK_MODELS) $(SPARE_SCAN_BAD)/cells.v $(SPARE_CHAIN_CASE)/spare_chain.v \
	    scripts/scan/scan_checker.sv $(SPARE_SCAN_BAD)/spare_chain_tb.sv,$(SPARE_SCAN_BAD)/spare_chain.log,\
	    +scan_lengths=4$(comma)4) || status=$$?; \
	$(call check_passed,$(SPARE_SCAN_BAD)/spare_chain.log,SCAN)
	status=0; $(call GATE_RUN,scan_shift_tb,$(CHECK_MODELS) $(SPARE_SCAN_BAD)/cells.v $(SPARE_CHAIN_CASE)/off_chain.v \
	    scripts/scan/scan_checker.sv $(SPARE_SCAN_BAD)/off_chain_tb.sv,$(SPARE_SCAN_BAD)/off_chain.log,\
	    +scan_lengths=4$(comma)4) || status=$$?; \
	$(call check_failed,$(SPARE_SCAN_BAD)/off_chain.log,SCAN)

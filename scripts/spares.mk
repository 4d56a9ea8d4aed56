# Spare-cell islands of both levels and their hand-off tables

BUILD ?= build
SLICE_BUILD ?= $(BUILD)/ssm_slice
TOP_BUILD ?= $(BUILD)/icefall_ssm
OPENROAD ?= openroad
PYTHON ?= python3

SLICE_FINISH_DEF ?= $(SLICE_BUILD)/finish/ssm_slice.def
TOP_FINISH_DEF ?= $(TOP_BUILD)/finish/icefall_ssm.def
SLICE_SPARE_ISLANDS ?= 32
TOP_SPARE_ISLANDS ?= 10
SLICE_SPARE_PLAN ?= $(SLICE_BUILD)/place/spare_plan.csv
TOP_SPARE_PLAN ?= $(TOP_BUILD)/place/spare_plan.csv
SPARES ?= $(BUILD)/spares

# STAGE picks the layout stage to check (finish unless given). At the
# placement the spare flops are still on the clk port's own net.
spare_stage = $(or $(STAGE),finish)
spare_def = $(if $(filter finish,$(spare_stage)),$(2),$(1)/$(spare_stage)/$(notdir $(2)))
SPARE_SLICE_DEF = $(call spare_def,$(SLICE_BUILD),$(SLICE_FINISH_DEF))
SPARE_TOP_DEF = $(call spare_def,$(TOP_BUILD),$(TOP_FINISH_DEF))

# $(call spare_check,DEF,PLAN,ISLANDS,OPTIONS)
spare_check = $(PYTHON) scripts/spare_check.py --def $(1) --plan $(2) --islands $(3) $(addprefix --lef ,$(CELL_LEFS)) $(4)

.PHONY: spare-check spare-tables spare-check-bad spare-scan-bad

# Both levels run, and the target fails after the second if either failed.
spare-check:
	mkdir -p $(SPARES)
	status=0; \
	$(call spare_check,$(SPARE_SLICE_DEF),$(SLICE_SPARE_PLAN),$(SLICE_SPARE_ISLANDS)) \
	    > $(SPARES)/ssm_slice_$(spare_stage).log 2>&1 || status=1; \
	cat $(SPARES)/ssm_slice_$(spare_stage).log; \
	$(call spare_check,$(SPARE_TOP_DEF),$(TOP_SPARE_PLAN),$(TOP_SPARE_ISLANDS)) \
	    > $(SPARES)/icefall_ssm_$(spare_stage).log 2>&1 || status=1; \
	cat $(SPARES)/icefall_ssm_$(spare_stage).log; \
	exit $$status

# Tables come from the final layouts alone, and only from a passing check.
spare-tables:
	mkdir -p $(SPARES)
	$(call spare_check,$(SLICE_FINISH_DEF),$(SLICE_SPARE_PLAN),$(SLICE_SPARE_ISLANDS),--table $(SPARES)/ssm_slice.csv)
	$(call spare_check,$(TOP_FINISH_DEF),$(TOP_SPARE_PLAN),$(TOP_SPARE_ISLANDS),--table $(SPARES)/icefall_ssm.csv)
	@echo "spare_tables: $$(awk 'END { print NR - 1 }' $(SPARES)/ssm_slice.csv) cells in $(SPARES)/ssm_slice.csv," \
	    "$$(awk 'END { print NR - 1 }' $(SPARES)/icefall_ssm.csv) cells in $(SPARES)/icefall_ssm.csv"

# Bad copies of the slice's layout and plan, each with one fault that the
# check must report in exactly this line
SPARE_BAD := $(BUILD)/spare_check_bad
SPARE_BAD_MISSING := spare_i03_inv_2: missing
SPARE_BAD_MOVED := spare_i02_nand2_1: centre (2.322, 0.945) um is off the box of island 2
SPARE_BAD_INPUT := spare_i04_nor2_1 B: on net rst_n, not on the tie-low spare_i04_tielo_1 L
SPARE_BAD_LOAD := spare_i05_nand2_1 Y: drives 1 load on net eco_load_a (eco_load_1 A)
SPARE_BAD_CLOCK := spare_i06_dff_1 CLK: on net rst_n, not on the clock tree of clk (rst_n is not a clock net)
SPARE_BAD_PLAN = plan: $(shell echo $$(($(SLICE_SPARE_ISLANDS) - 1))) islands, $(SLICE_SPARE_ISLANDS) expected

# $(call spare_case,CASE,DEF,PLAN,EXPECTED LINE)
define spare_case
status=0; $(call spare_check,$(2),$(3),$(SLICE_SPARE_ISLANDS)) > $(SPARE_BAD)/$(1).log 2>&1 || status=$$?; \
cat $(SPARE_BAD)/$(1).log; \
if [ $$status -ne 1 ] || ! grep -qxF '$(4)' $(SPARE_BAD)/$(1).log \
        || ! tail -n 1 $(SPARE_BAD)/$(1).log | grep -q '^spare_check: FAIL, ssm_slice: '; then \
    echo "spare-check-bad: the case $(1) was not rejected with '$(4)'"; exit 1; \
fi
endef

spare-check-bad:
	rm -rf $(SPARE_BAD)
	$(PYTHON) scripts/spare_check_cases.py --def $(SPARE_SLICE_DEF) --plan $(SLICE_SPARE_PLAN) --out $(SPARE_BAD) \
	    --only missing moved input load clock plan
	$(call spare_case,missing,$(SPARE_BAD)/missing.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_MISSING))
	$(call spare_case,moved,$(SPARE_BAD)/moved.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_MOVED))
	$(call spare_case,input,$(SPARE_BAD)/input.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_INPUT))
	$(call spare_case,load,$(SPARE_BAD)/load.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_LOAD))
	$(call spare_case,clock,$(SPARE_BAD)/clock.def,$(SLICE_SPARE_PLAN),$(SPARE_BAD_CLOCK))
	$(call spare_case,plan,$(SPARE_SLICE_DEF),$(SPARE_BAD)/plan_short.csv,$(SPARE_BAD_PLAN))

# The scan checks leave out spare flops by name alone: a plain flop under
# any other name must still fail them. The floorplan check reads the
# slice's layout with one spare flop renamed, and the bench writer the
# small scan case with a plain flop added under each kind of name.
SPARE_SCAN_BAD := $(BUILD)/spare_scan_bad
SPARE_SCAN_CASE := tests/cases/scan_broken_chain/stitched.v

spare-scan-bad:
	rm -rf $(SPARE_SCAN_BAD)
	$(PYTHON) scripts/spare_check_cases.py --def $(SPARE_SLICE_DEF) --out $(SPARE_SCAN_BAD) --only renamed_flop
	status=0; CHECK_DEF=$(SPARE_SCAN_BAD)/renamed_flop.def $(OPENROAD) -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl > $(SPARE_SCAN_BAD)/check_floorplan.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL) chain_cover|^check_floorplan:' $(SPARE_SCAN_BAD)/check_floorplan.log || true; \
	if [ $$status -eq 0 ] || ! grep -qE '^FAIL chain_cover: .*, 1 without scan, [0-9]+ spare flops left out ' \
	        $(SPARE_SCAN_BAD)/check_floorplan.log; then \
	    echo "spare-scan-bad: the renamed spare flop was not refused"; exit 1; \
	fi
	for name in spare_i01_dff_1 extra_dff_1; do \
	    sed "/^endmodule/i\\ DFFHQNx1_ASAP7_75t_L $$name (.CLK(clk), .D(), .QN());" $(SPARE_SCAN_CASE) \
	        > $(SPARE_SCAN_BAD)/$$name.v; \
	done
	$(PYTHON) scripts/scan/scan_bench.py --top scan_case -o $(SPARE_SCAN_BAD)/spare_tb.sv \
	    $(SPARE_SCAN_BAD)/spare_i01_dff_1.v 2>&1 | tee $(SPARE_SCAN_BAD)/spare.log
	grep -qx 'scan_bench: scan_case, 2 chains, 7 scan flops, 1 spare flops left out (off the chains by design, D tied low)' \
	    $(SPARE_SCAN_BAD)/spare.log
	status=0; $(PYTHON) scripts/scan/scan_bench.py --top scan_case -o $(SPARE_SCAN_BAD)/extra_tb.sv \
	    $(SPARE_SCAN_BAD)/extra_dff_1.v > $(SPARE_SCAN_BAD)/extra.log 2>&1 || status=$$?; \
	cat $(SPARE_SCAN_BAD)/extra.log; \
	if [ $$status -eq 0 ] || ! grep -qx 'scan_bench: 1 flops or latches of scan_case have no scan input' \
	        $(SPARE_SCAN_BAD)/extra.log; then \
	    echo "spare-scan-bad: the plain flop was not refused"; exit 1; \
	fi

# Clock-tree slew, pin orders, bus-plan tables and release comparisons on the finished layouts

BUILD ?= build
SLICE_BUILD ?= $(BUILD)/$(SLICE)
TOP_BUILD ?= $(BUILD)/$(TOP)
PYTHON ?= python3

SLICE_FINISH_DEF ?= $(SLICE_BUILD)/finish/$(SLICE).def
TOP_FINISH_DEF ?= $(TOP_BUILD)/finish/$(TOP).def
SLICE_HANDOFF_VIEWS ?= $(SLICE_BUILD)/handoff

# Clock-tree slew
# One session for each mode and corner. Each level has one extraction, which
# serves every corner, unless a parasitics/CORNER.spef stands beside the
# layout. Every session runs, and the target fails after the last one if any
# of them failed.
CLOCK_SLEW_OUT ?= $(BUILD)/clock_slew
CLOCK_SLEW_MODES ?= func shift
CLOCK_SLEW_CORNERS ?= ss tt ff
SLICE_FINISH_SPEF ?= $(SLICE_BUILD)/finish/$(SLICE).spef
TOP_FINISH_SPEF ?= $(TOP_BUILD)/finish/views/$(TOP).spef

# $(call clock_slew_sessions,LEVEL,LAYOUT,SPEF,FOLDER,EXTRA ENVIRONMENT)
define clock_slew_sessions
mkdir -p $(4)
rm -f $(4)/summary.txt
failed=0; \
for mode in $(CLOCK_SLEW_MODES); do \
    for corner in $(CLOCK_SLEW_CORNERS); do \
        spef=$(dir $(2))parasitics/$$corner.spef; \
        [ -f $$spef ] || spef=$(3); \
        log=$(4)/$${mode}_$$corner.log; \
        CLOCK_LEVEL=$(1) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(2) CLOCK_SPEF=$$spef \
            CLOCK_REPORT=$(4)/$${mode}_$$corner.txt $(5) $(PNR) scripts/clock_slew.tcl > $$log 2>&1 || failed=1; \
        grep '^clock_slew ' $$log | tee -a $(4)/summary.txt \
            || { echo "clock_slew $(1) $$mode $$corner FAIL the session stopped, see $$log" | tee -a $(4)/summary.txt; failed=1; }; \
    done; \
done; \
exit $$failed
endef

.PHONY: clock-slew clock-slew-slice clock-slew-top clock-slew-bad

clock-slew: clock-slew-slice clock-slew-top

clock-slew-slice:
	$(call clock_slew_sessions,slice,$(SLICE_FINISH_DEF),$(SLICE_FINISH_SPEF),$(CLOCK_SLEW_OUT)/$(SLICE))

# The slices are read as their hand-off abstract and the Liberty of the corner.
CLOCK_SLEW_SLICE_VIEWS = CLOCK_BLOCK_LEFS=$(SLICE_HANDOFF_VIEWS)/$(SLICE).lef \
    CLOCK_BLOCK_LIBS=$(SLICE_HANDOFF_VIEWS)/$(SLICE)_$$corner.lib

clock-slew-top:
	$(call clock_slew_sessions,top,$(TOP_FINISH_DEF),$(TOP_FINISH_SPEF),$(CLOCK_SLEW_OUT)/$(TOP),$(CLOCK_SLEW_SLICE_VIEWS))

# The measurement must be seen to fail on the finished slice under a limit
# that its tree misses, under no limit, and with a clock that reaches no
# clock pin, each for its own reason.
CLOCK_SLEW_BAD := $(BUILD)/clock_slew_bad

# $(call clock_slew_case,CASE,EXPECTED VERDICT)
define clock_slew_case
status=0; CLOCK_LEVEL=slice CLOCK_MODE=func CLOCK_CORNER=ss CLOCK_LAYOUT=$(SLICE_FINISH_DEF) \
    CLOCK_SPEF=$(SLICE_FINISH_SPEF) CLOCK_SDC=tests/cases/clock_slew_$(1).sdc CLOCK_REPORT=$(CLOCK_SLEW_BAD)/$(1).txt \
    $(PNR) scripts/clock_slew.tcl > $(CLOCK_SLEW_BAD)/$(1).log 2>&1 || status=$$?; \
grep '^clock_slew ' $(CLOCK_SLEW_BAD)/$(1).log || true; \
if [ $$status -eq 0 ] || ! grep -qE '^clock_slew slice func ss $(2)' $(CLOCK_SLEW_BAD)/$(1).log; then \
    echo "clock-slew-bad: the case $(1) was not rejected for its own reason"; exit 1; \
fi
endef

clock-slew-bad:
	mkdir -p $(CLOCK_SLEW_BAD)
	$(call clock_slew_case,tight,FAIL worst [0-9.]+ at [^ ]+ \([0-9]+ pins\)$$)
	$(call clock_slew_case,no_limit,FAIL worst - at none \(0 pins\): the constraints set no -clock_path)
	$(call clock_slew_case,wrong_root,FAIL worst [0-9.]+ at [^ ]+ \([0-9]+ pins\): no clock pin found)

# Pin orders
# Every side of the slice as laid out (R0), as placed mirrored (MX), and of
# the top, and every pin shape of both levels, with each abstract's pins held
# to its layout's.
PIN_ORDERS ?= $(BUILD)/pin_orders$(VARIANT_SUFFIX)
TOP_HANDOFF_VIEWS ?= $(TOP_BUILD)/handoff
PIN_ORDER_INPUTS = --slice $(SLICE) --top $(TOP) --slice-def $(SLICE_FINISH_DEF) \
    --slice-lef $(SLICE_HANDOFF_VIEWS)/$(SLICE).lef --top-def $(TOP_FINISH_DEF) --top-lef $(TOP_HANDOFF_VIEWS)/$(TOP).lef

.PHONY: pin-orders pin-order-bad pin-orders-kept pin-orders-kept-bad pin-orders-freeze pin-orders-derivative \
    pin-orders-derivative-bad

# $(call release_build_only,TARGET) stops a target that compares with the
# records of the released 128-service build, where another build is given.
release_build_only = $(if $(VARIANT),@echo "$(1): its records are those of the 128-service build and not of" \
    "VARIANT=$(VARIANT)"; exit 1)

pin-orders:
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_INPUTS) --out $(PIN_ORDERS)

# A slice abstract with one pin moved must be refused.
PIN_ORDER_CASE := tests/cases/pin_order_moved
PIN_ORDER_BAD := $(BUILD)/pin_order_bad

pin-order-bad:
	mkdir -p $(PIN_ORDER_BAD)
	status=0; $(PYTHON) scripts/pin_order.py --slice-def $(PIN_ORDER_CASE)/slice.def \
	    --slice-lef $(PIN_ORDER_CASE)/slice.lef --top-def $(PIN_ORDER_CASE)/top.def --out $(PIN_ORDER_BAD) \
	    > $(PIN_ORDER_BAD)/pin_order.log 2>&1 || status=$$?; \
	cat $(PIN_ORDER_BAD)/pin_order.log; \
	if [ $$status -eq 0 ] || ! grep -q 'disagree on 1 pins (cli_out_data\[0\])' $(PIN_ORDER_BAD)/pin_order.log; then \
	    echo "pin-order-bad: the moved pin was not found"; exit 1; \
	fi

# Pins kept from release 1.1
# Every table, orders and shapes, must equal the committed one of 1.1.
PIN_ORDERS_KEPT ?= signoff/pin_orders_1.1

pin-orders-kept:
	$(call release_build_only,pin-orders-kept)
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_INPUTS) --out $(PIN_ORDERS) --kept $(PIN_ORDERS_KEPT) --release 1.1

# The case's first layout stands in for release 1.1. Its second moves one
# pin a track and widens the shape of another about its centre, which only
# the shape table shows.
PIN_ORDER_KEPT_CASE := tests/cases/pin_order_moved_kept
PIN_ORDER_KEPT_BAD := $(BUILD)/pin_orders_kept_bad
PIN_ORDER_KEPT_VERDICT := pin_orders_kept: FAIL, 4 of 7 tables differ from release 1.1: \
    ssm_slice_MX.csv (cli_out_data[0]); ssm_slice_R0.csv (cli_out_data[0]); \
    ssm_slice_shapes.csv (cli_out_data[0], clk); summary.txt (line 3, line 8, line 23 and 1 more)

# $(call pin_order_case,LAYOUT,FOLDER,EXTRA OPTIONS)
pin_order_case = $(PYTHON) scripts/pin_order.py --slice-def $(PIN_ORDER_KEPT_CASE)/$(1)/slice.def \
    --slice-lef $(PIN_ORDER_KEPT_CASE)/$(1)/slice.lef --top-def $(PIN_ORDER_KEPT_CASE)/$(1)/top.def --out $(2) $(3)

pin-orders-kept-bad:
	rm -rf $(PIN_ORDER_KEPT_BAD)
	mkdir -p $(PIN_ORDER_KEPT_BAD)
	$(call pin_order_case,before,$(PIN_ORDER_KEPT_BAD)/release) > $(PIN_ORDER_KEPT_BAD)/release.log
	status=0; $(call pin_order_case,after,$(PIN_ORDER_KEPT_BAD)/tables,--kept $(PIN_ORDER_KEPT_BAD)/release) \
	    > $(PIN_ORDER_KEPT_BAD)/kept.log 2>&1 || status=$$?; \
	grep '^pin_orders_kept: ' $(PIN_ORDER_KEPT_BAD)/kept.log; \
	if [ $$status -eq 0 ] || [ "$$(tail -n 1 $(PIN_ORDER_KEPT_BAD)/kept.log)" != '$(PIN_ORDER_KEPT_VERDICT)' ]; then \
	    echo "pin-orders-kept-bad: the moved pin and the changed shape were not found"; exit 1; \
	fi

# Pins of a derivative build
# The 64-service build keeps the pins of release 1.4 in order along every
# edge, and is held to its own tables, written once at its freeze, for
# offsets and shapes. The order is read from the 1.1 tables, which release
# 1.4 equals.
PIN_ORDERS_FROZEN ?= signoff/pin_orders_$(VARIANT)
PIN_ORDERS_FROZEN_RELEASE := 1.5
derivative_only = $(if $(VARIANT),,@echo "$(1): give the derivative build as VARIANT"; exit 1)

PIN_ORDER_LAYOUTS = $(SLICE_FINISH_DEF) $(SLICE_HANDOFF_VIEWS)/$(SLICE).lef $(TOP_FINISH_DEF) \
    $(TOP_HANDOFF_VIEWS)/$(TOP).lef

pin-orders-freeze:
	$(call derivative_only,pin-orders-freeze)
	rm -rf $(PIN_ORDERS_FROZEN)
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_INPUTS) --out $(PIN_ORDERS_FROZEN)
	title='Pin orders of the $(SERVICES)-service build at its freeze'; \
	{ printf '%s\n' "$$title" "$$title" '' \
	    'Generated files: scripts/pin_order.py wrote them (make pin-orders-freeze' \
	    'VARIANT=$(VARIANT)) from the finished layouts and hand-off LEFs of both levels,' \
	    'given below with their SHA-256 and their place in the build folder. Later' \
	    'runs of this build must write them again byte for byte (make' \
	    'pin-orders-derivative VARIANT=$(VARIANT)).' '' '::' ''; \
	  cd $(BUILD) && sha256sum $(patsubst $(BUILD)/%,%,$(PIN_ORDER_LAYOUTS)) | sed 's/^/    /'; } \
	    | sed '2s/./=/g' > $(PIN_ORDERS_FROZEN)/README.rst

pin-orders-derivative:
	$(call derivative_only,pin-orders-derivative)
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_INPUTS) --out $(PIN_ORDERS) --edge-order $(PIN_ORDERS_KEPT) \
	    --edge-release 1.4 --kept $(PIN_ORDERS_FROZEN) --release $(PIN_ORDERS_FROZEN_RELEASE)

# The case's first layout stands in for release 1.4 and its second for a
# derivative with a smaller die and a finer pin pitch, which keeps the order.
# The third swaps two pins of the slice's east edge, which both slice tables
# must show.
PIN_EDGE_CASE := tests/cases/pin_edge_swapped
PIN_EDGE_BAD := $(BUILD)/pin_edge_bad
PIN_EDGE_VERDICT := pin_edge_order: FAIL, 2 of 3 tables differ from release 1.4 in the order of pins along an \
    edge: ssm_slice_s64_R0.csv (east 2: cli_out_ready[0] where 1.4 has cli_out_data[1]); \
    ssm_slice_s64_MX.csv (east 1: cli_out_data[1] where 1.4 has cli_out_ready[0])

# $(call pin_edge_case,LAYOUT,SLICE,TOP,FOLDER,EXTRA OPTIONS)
pin_edge_case = $(PYTHON) scripts/pin_order.py --slice $(2) --top $(3) --slice-def $(PIN_EDGE_CASE)/$(1)/slice.def \
    --slice-lef $(PIN_EDGE_CASE)/$(1)/slice.lef --top-def $(PIN_EDGE_CASE)/$(1)/top.def --out $(4) $(5)

pin-orders-derivative-bad:
	rm -rf $(PIN_EDGE_BAD)
	mkdir -p $(PIN_EDGE_BAD)
	$(call pin_edge_case,release,ssm_slice,icefall_ssm,$(PIN_EDGE_BAD)/release) > $(PIN_EDGE_BAD)/release.log
	$(call pin_edge_case,smaller,ssm_slice_s64,icefall_ssm_s64,$(PIN_EDGE_BAD)/smaller,\
	    --edge-order $(PIN_EDGE_BAD)/release) > $(PIN_EDGE_BAD)/smaller.log
	grep '^pin_edge_order: ' $(PIN_EDGE_BAD)/smaller.log
	status=0; $(call pin_edge_case,swapped,ssm_slice_s64,icefall_ssm_s64,$(PIN_EDGE_BAD)/swapped,\
	    --edge-order $(PIN_EDGE_BAD)/release) > $(PIN_EDGE_BAD)/swapped.log 2>&1 || status=$$?; \
	grep '^pin_edge_order: ' $(PIN_EDGE_BAD)/swapped.log; \
	if [ $$status -eq 0 ] || [ "$$(tail -n 1 $(PIN_EDGE_BAD)/swapped.log)" != '$(PIN_EDGE_VERDICT)' ]; then \
	    echo "pin-orders-derivative-bad: the swapped pins were not found"; exit 1; \
	fi

# Slack tables of the bus plan
# Read from the flat run of both routed levels, which must be newer than
# their layouts, and compared with the tables that the bus plan includes.
# After a new layout the written tables are copied over the committed ones.
BUS_PLAN_FLAT ?= $(TOP_BUILD)/flat/route
BUS_PLAN_TABLES ?= $(BUILD)/bus_plan$(VARIANT_SUFFIX)/slack_tables.rst
BUS_PLAN_COMMITTED ?= doc/bus_plan_slack$(VARIANT_SUFFIX).rst

.PHONY: bus-plan-tables bus-plan-tables-bad

bus-plan-tables:
	$(PYTHON) scripts/bus_plan_tables.py --flat $(BUS_PLAN_FLAT) --output $(BUS_PLAN_TABLES) \
	    --compare $(BUS_PLAN_COMMITTED) \
	    --layout $(TOP_BUILD)/finish/$(TOP).odb --layout $(SLICE_BUILD)/finish/$(SLICE).odb

# A flat run that lost the figures of one slice must be refused, and so
# must committed tables that differ in one figure from the flat run's.
BUS_PLAN_CASE := tests/cases/bus_plan_gap
BUS_PLAN_CHANGED := tests/cases/bus_plan_changed
BUS_PLAN_BAD := $(BUILD)/bus_plan_bad

bus-plan-tables-bad:
	mkdir -p $(BUS_PLAN_BAD)
	status=0; $(PYTHON) scripts/bus_plan_tables.py --flat $(BUS_PLAN_CASE) --modes func --buses position \
	    --output $(BUS_PLAN_BAD)/slack_tables.rst > $(BUS_PLAN_BAD)/bus_plan_tables.log 2>&1 || status=$$?; \
	cat $(BUS_PLAN_BAD)/bus_plan_tables.log; \
	if [ $$status -eq 0 ] || ! grep -q 'position u_slice7: no row' $(BUS_PLAN_BAD)/bus_plan_tables.log; then \
	    echo "bus-plan-tables-bad: the missing slice was not found"; exit 1; \
	fi
	status=0; $(PYTHON) scripts/bus_plan_tables.py --flat $(BUS_PLAN_CHANGED) --modes func --buses position \
	    --output $(BUS_PLAN_BAD)/changed.rst --compare $(BUS_PLAN_CHANGED)/committed.rst \
	    > $(BUS_PLAN_BAD)/bus_plan_changed.log 2>&1 || status=$$?; \
	cat $(BUS_PLAN_BAD)/bus_plan_changed.log; \
	if [ $$status -eq 0 ] || ! grep -q '^-     - 101.4' $(BUS_PLAN_BAD)/bus_plan_changed.log; then \
	    echo "bus-plan-tables-bad: the changed figure was not found"; exit 1; \
	fi

# Abstracts
# Each level's LEF obstructs its die on every routing layer it uses, the
# top's less the keep-out, where no shape of the block may lie.
ABSTRACT_LAYERS_SLICE := M1,M2,M3,M4,M5,M6
ABSTRACT_LAYERS_TOP := M1,M2,M3,M4,M5,M6,M7,M8,M9

.PHONY: abstract-check abstract-check-bad

abstract-check:
	$(PYTHON) scripts/abstract_check.py --lef $(SLICE_HANDOFF_VIEWS)/$(SLICE).lef --def $(SLICE_FINISH_DEF) \
	    --macro $(SLICE) --layers $(ABSTRACT_LAYERS_SLICE)
	$(PYTHON) scripts/abstract_check.py --lef $(TOP_HANDOFF_VIEWS)/$(TOP).lef --def $(TOP_FINISH_DEF) \
	    --macro $(TOP) --layers $(ABSTRACT_LAYERS_TOP)

# An abstract with an open strip on M2 and a pin in the keep-out must be
# refused on both.
ABSTRACT_CASE := tests/cases/abstract_open

abstract-check-bad:
	mkdir -p $(BUILD)/abstract_bad
	status=0; $(PYTHON) scripts/abstract_check.py --lef $(ABSTRACT_CASE)/case.lef --def $(ABSTRACT_CASE)/case.def \
	    --macro case_top --layers M1,M2 > $(BUILD)/abstract_bad/abstract_check.log 2>&1 || status=$$?; \
	cat $(BUILD)/abstract_bad/abstract_check.log; \
	if [ $$status -eq 0 ] || ! grep -q 'M2 leaves 40.000 um2 open' $(BUILD)/abstract_bad/abstract_check.log || \
	        ! grep -q '1 pin shapes reach into the keep-out' $(BUILD)/abstract_bad/abstract_check.log; then \
	    echo "abstract-check-bad: the open strip or the pin in the keep-out was not found"; exit 1; \
	fi

# Hand-off constraints
# The SDC files of both levels hold SDC commands and object queries alone,
# so that a chip's timer reads them with nothing else. The repository's own
# slice constraints, which call procedures of the sign-off command, must be
# refused.
HANDOFF_SDCS = $(foreach mode,func shift,$(SLICE_HANDOFF_VIEWS)/$(SLICE)_$(mode).sdc $(TOP_HANDOFF_VIEWS)/$(TOP)_$(mode).sdc)

.PHONY: sdc-check sdc-check-bad

sdc-check:
	$(PYTHON) scripts/sdc_check.py $(HANDOFF_SDCS)

sdc-check-bad:
	mkdir -p $(BUILD)/sdc_bad
	status=0; $(PYTHON) scripts/sdc_check.py constraints/slice/func.sdc > $(BUILD)/sdc_bad/sdc_check.log 2>&1 || status=$$?; \
	cat $(BUILD)/sdc_bad/sdc_check.log; \
	if [ $$status -eq 0 ] || ! grep -q 'source is not an SDC command' $(BUILD)/sdc_bad/sdc_check.log; then \
	    echo "sdc-check-bad: the repository's slice constraints were not refused"; exit 1; \
	fi

# Release hashes
# SHA-256 of both levels' netlists, LEF and GDS, with paths relative to the
# build folder. release-sums writes the list from BUILD, and
# release-sums-check compares BUILD with it.
RELEASE ?= 1.5
RELEASE_SUMS ?= signoff/release_$(RELEASE).sha256

.PHONY: release-sums release-sums-check release-sums-bad

release-sums:
	$(call release_build_only,release-sums)
	$(PYTHON) scripts/release_sums.py write --build $(BUILD) --release $(RELEASE) --output $(RELEASE_SUMS)

release-sums-check:
	$(call release_build_only,release-sums-check)
	$(PYTHON) scripts/release_sums.py check --build $(BUILD) --list $(RELEASE_SUMS)

# The list of BUILD itself, with the last digit of the slice LEF's hash
# changed, must be refused on that file alone.
RELEASE_SUMS_BAD := $(BUILD)/release_sums_bad

release-sums-bad:
	mkdir -p $(RELEASE_SUMS_BAD)
	$(PYTHON) scripts/release_sums.py write --build $(BUILD) --release $(RELEASE) --output $(RELEASE_SUMS_BAD)/build.sha256
	awk -v OFS='  ' '$$2 == "ssm_slice/handoff/ssm_slice.lef" { $$1 = substr($$1, 1, 63) (substr($$1, 64) == "0" ? 1 : 0) } 1' \
	    $(RELEASE_SUMS_BAD)/build.sha256 > $(RELEASE_SUMS_BAD)/wrong_hash.sha256
	status=0; $(PYTHON) scripts/release_sums.py check --build $(BUILD) --list $(RELEASE_SUMS_BAD)/wrong_hash.sha256 \
	    > $(RELEASE_SUMS_BAD)/release_sums.log 2>&1 || status=$$?; \
	cat $(RELEASE_SUMS_BAD)/release_sums.log; \
	if [ $$status -eq 0 ] || ! grep -qx 'release_sums: FAIL, 1 of 8 files differ (ssm_slice/handoff/ssm_slice.lef)' \
	        $(RELEASE_SUMS_BAD)/release_sums.log; then \
	    echo "release-sums-bad: the wrong hash was not found"; exit 1; \
	fi

# Liberty against release 1.3
# Every pin of both levels stays, with its direction, level by level and
# corner by corner against the committed summaries of the 1.3 views. The
# arcs that moved are listed, and the last line of the report gives the
# largest moves.
LIBERTY_KEPT ?= signoff/liberty_1.3
LIBERTY_COMPARE ?= $(BUILD)/liberty_compare
LIBERTY_LEVELS := $(SLICE) $(TOP)
LIBERTY_CORNERS := ss tt ff
liberty_views_of = $(if $(filter $(SLICE),$(1)),$(SLICE_HANDOFF_VIEWS),$(TOP_HANDOFF_VIEWS))
LIBERTY_VIEWS = $(foreach level,$(LIBERTY_LEVELS),$(foreach corner,$(LIBERTY_CORNERS),--view '$(level) $(corner)' \
    $(LIBERTY_KEPT)/$(level)_$(corner).txt $(call liberty_views_of,$(level))/$(level)_$(corner).lib))

.PHONY: liberty-compare liberty-compare-bad liberty-summaries

liberty-compare:
	$(call release_build_only,liberty-compare)
	$(PYTHON) scripts/liberty_compare.py --out $(LIBERTY_COMPARE) $(LIBERTY_VIEWS)

# Summaries of BUILD's views, as signoff/liberty_1.3 holds those of 1.3
LIBERTY_SUMMARIES ?= $(BUILD)/liberty_summaries
LIBERTY_RELEASE ?= 1.3

liberty-summaries:
	mkdir -p $(LIBERTY_SUMMARIES)
	$(foreach level,$(LIBERTY_LEVELS),$(foreach corner,$(LIBERTY_CORNERS),$(PYTHON) scripts/liberty_compare.py \
	    --summary $(call liberty_views_of,$(level))/$(level)_$(corner).lib --release $(LIBERTY_RELEASE) \
	    --output $(LIBERTY_SUMMARIES)/$(level)_$(corner).txt &&)) true

# A view that lost a pin, gained one and turned a third around must be
# refused, against a summary and against the Liberty file itself.
LIBERTY_CASE := tests/cases/liberty_compare
LIBERTY_BAD := $(BUILD)/liberty_compare_bad
LIBERTY_BAD_LINE := liberty_compare: FAIL, 1 of 1 views differ in pins from the earlier views (case); \
    largest moves: no clk min period arc, setup +30.0 ps (case, a), no hold arc, no clock to output arc
LIBERTY_BAD_FILES_LINE := liberty_compare: FAIL, case 2 pins in both views, 1 arcs, 1 moved by more than 0.5

liberty-compare-bad:
	rm -rf $(LIBERTY_BAD)
	mkdir -p $(LIBERTY_BAD)
	$(PYTHON) scripts/liberty_compare.py --summary $(LIBERTY_CASE)/old.lib --output $(LIBERTY_BAD)/old.txt
	status=0; $(PYTHON) scripts/liberty_compare.py --out $(LIBERTY_BAD) \
	    --view case $(LIBERTY_BAD)/old.txt $(LIBERTY_CASE)/new.lib > $(LIBERTY_BAD)/summary.log 2>&1 || status=$$?; \
	cat $(LIBERTY_BAD)/case.txt; tail -n 1 $(LIBERTY_BAD)/summary.log; \
	if [ $$status -eq 0 ] || [ "$$(tail -n 1 $(LIBERTY_BAD)/summary.log)" != '$(LIBERTY_BAD_LINE)' ] \
	        || [ "$$(grep -cxF -e 'liberty_compare: case pin y was lost' -e 'liberty_compare: case pin z was added' \
	            -e 'liberty_compare: case pin b changed direction (input -> output)' $(LIBERTY_BAD)/case.txt)" != 3 ]; \
	then \
	    echo "liberty-compare-bad: the pins were not refused against the summary"; exit 1; \
	fi
	status=0; $(PYTHON) scripts/liberty_compare.py --label case $(LIBERTY_CASE)/old.lib $(LIBERTY_CASE)/new.lib \
	    > $(LIBERTY_BAD)/files.log 2>&1 || status=$$?; \
	tail -n 1 $(LIBERTY_BAD)/files.log; \
	if [ $$status -eq 0 ] || [ "$$(tail -n 1 $(LIBERTY_BAD)/files.log)" != '$(LIBERTY_BAD_FILES_LINE)' ]; then \
	    echo "liberty-compare-bad: the pins were not refused between the files"; exit 1; \
	fi

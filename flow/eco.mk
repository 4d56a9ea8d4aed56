# Metal-only ECO on the final layouts of the current release
#
# The released RTL, benches and models stay as they are. A change is a set
# of patches in eco/, applied to a copy under ECO_BUILD/source, and a list
# of spare-cell connections at each level (flow/eco/LEVEL.tcl). The ECO tree
# ECO_BUILD is laid out by the same rules as the release, with BUILD and
# RTL_DIR pointed there. Only the ECO stages differ: each reads its level's
# final database of the current release and writes the stage that the
# finish step reads.

ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.sv))

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied.txt

# With no patches in eco/ the copy equals the sources, and applied.txt is
# empty.
$(ECO_SOURCE)/applied.txt: $(call sums,$(ECO_PATCHES) $(ECO_BASE))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_BASE) $(ECO_SOURCE)/
	: > $@.running
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	    echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.running; \
	done
	mv $@.running $@
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied to a copy in $(ECO_SOURCE)"

# The ECO tree is made by the same rules as the release, in a make of its
# own. The top's settings that this make exports are taken out of its
# environment.
ECO_MAKE = env -u TOP_OUT -u SLICE_OUT -u TOP_NETLIST -u SLICE_LEF -u SLICE_LIB_SS -u SLICE_LIB_FF -u SLICE_LIB_TT \
    $(MAKE) BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SOURCE)/rtl

ECO_SLICE := $(ECO_BUILD)/ssm_slice
ECO_TOP := $(ECO_BUILD)/icefall_ssm
ECO_METAL := flow/eco/metal.tcl

.PHONY: eco-layout-slice eco-layout-top

# Each level: synthesis of the patched RTL in the ECO tree (the reference of
# the equivalence check), the metal-only stage here on the release's final
# database, and the release's finish and hand-off steps in the ECO tree,
# with the metal-only stage's database taken as made. The names differ from
# eco-slice, which is the slice flow's own timing ECO stage.
eco-layout-slice: eco-source
	$(ECO_MAKE) synth-slice
	$(MAKE) $(ECO_SLICE)/eco/ssm_slice.odb
	$(ECO_MAKE) -o $(ECO_SLICE)/eco/ssm_slice.odb handoff-slice

eco-layout-top: eco-layout-slice
	$(ECO_MAKE) synth-top
	$(MAKE) $(ECO_TOP)/route/icefall_ssm.odb
	$(ECO_MAKE) -o $(ECO_TOP)/route/icefall_ssm.odb -o $(ECO_SLICE)/eco/ssm_slice.odb handoff-top picture-top-routed

# Metal-only stage: the patch session reconnects the spares on the finished
# database, the route session routes the changed nets on the lower layers
# with every other wire held, and the load session reconnects the spares on
# the finished database again, puts the routed wires into it and saves the
# stage that the finish step reads.
# $(1) level script, $(2) stage folder, $(3) start database, $(4) design,
# $(5) settings that the sessions take
define eco_metal_stage
	rm -rf $(2)
	mkdir -p $(2)
	$(5) ECO_START=$(abspath $(3)) ECO_STEP=patch $(PNR) $(1) > $(2)/patch.log 2>&1 || { tail -n 20 $(2)/patch.log; exit 1; }
	$(5) ECO_STEP=route $(PNR) $(1) > $(2)/route.log 2>&1 || { tail -n 20 $(2)/route.log; exit 1; }
	$(5) ECO_START=$(abspath $(3)) ECO_STEP=load $(PNR) $(1) > $(2)/load.log 2>&1 || { tail -n 20 $(2)/load.log; exit 1; }
endef

# Slice, on the release's final database. It clears every later step of the
# ECO tree.
$(ECO_SLICE)/eco/ssm_slice.odb: $(SLICE_BUILD)/finish/ssm_slice.odb \
        $(call sums,$(SLICE_COMMON) flow/eco/slice.tcl $(ECO_METAL))
	rm -rf $(ECO_SLICE)/finish $(ECO_SLICE)/views $(ECO_SLICE)/handoff
	$(call eco_metal_stage,flow/eco/slice.tcl,$(@D),$(SLICE_BUILD)/finish/ssm_slice.odb,ssm_slice,SLICE_OUT=$(abspath $(ECO_SLICE)))

# Top, on the release's final database and the ECO slice views. It writes
# the routed stage that the finish step reads.
ECO_SLICE_VIEWS := $(addprefix $(ECO_SLICE)/handoff/,ssm_slice.lef ssm_slice_ss.lib ssm_slice_ff.lib ssm_slice_tt.lib)

$(ECO_TOP)/route/icefall_ssm.odb: $(TOP_BUILD)/finish/icefall_ssm.odb $(ECO_SLICE_VIEWS) \
        $(call sums,$(TOP_LAYOUT_SCRIPTS) flow/eco/top.tcl $(ECO_METAL))
	rm -rf $(ECO_TOP)/finish $(ECO_TOP)/views $(ECO_TOP)/handoff
	$(call eco_metal_stage,flow/eco/top.tcl,$(@D),$(TOP_BUILD)/finish/icefall_ssm.odb,icefall_ssm,\
	    TOP_OUT=$(abspath $(ECO_TOP)) SLICE_LEF=$(abspath $(ECO_SLICE)/handoff/ssm_slice.lef))

# Any release target made in the ECO tree, with the ECO stages taken as
# made, as in make eco-run-flat-timing-routed-func
eco-run-%:
	$(ECO_MAKE) -o $(ECO_SLICE)/eco/ssm_slice.odb -o $(ECO_TOP)/route/icefall_ssm.odb $*

# The cells that each ECO stage swept, under [frozen] except of the ECO's
# sign-off file: eco-except writes them, eco-except-check fails where they
# differ.
ECO_REMOVED := $(ECO_SLICE)/eco/removed_cells.txt=signoff/ssm_slice_eco.toml \
    $(ECO_TOP)/route/removed_cells.txt=signoff/icefall_ssm_eco.toml

.PHONY: eco-except eco-except-check
eco-except eco-except-check:
	status=0; for pair in $(ECO_REMOVED); do \
	    $(PYTHON) scripts/frozen_except.py $(if $(filter eco-except-check,$@),--check) \
	        $${pair%%=*} $${pair#*=} || status=1; \
	done; exit $$status

# A list that misses one swept cell must be refused.
ECO_EXCEPT_CASE := tests/cases/frozen_except
ECO_EXCEPT_BAD := $(BUILD)/eco_except_bad

.PHONY: eco-except-bad
eco-except-bad:
	mkdir -p $(ECO_EXCEPT_BAD)
	status=0; $(PYTHON) scripts/frozen_except.py --check $(ECO_EXCEPT_CASE)/removed_cells.txt \
	    $(ECO_EXCEPT_CASE)/config.toml > $(ECO_EXCEPT_BAD)/frozen_except.log 2>&1 || status=$$?; \
	cat $(ECO_EXCEPT_BAD)/frozen_except.log; \
	if [ $$status -eq 0 ] || ! grep -qx 'frozen_except: FAIL, $(ECO_EXCEPT_CASE)/config.toml does not list the 3 swept cells' \
	        $(ECO_EXCEPT_BAD)/frozen_except.log; then \
	    echo "eco-except-bad: the missing swept cell was not found"; exit 1; \
	fi

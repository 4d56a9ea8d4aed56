# Functional ECO on the final layouts of the current release
#
# The released RTL, benches and models stay as they are. A change is a set
# of patches in eco/, applied to a copy under ECO_BUILD/source, and a list
# of the registers whose next state it changes at each level
# (eco/LEVEL.changes). The ECO tree ECO_BUILD is laid out by the same rules
# as the release, with BUILD and RTL_DIR pointed there. Only the ECO stages
# differ: each reads its level's final database of the current release and
# writes the stage that the finish step reads.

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

# Change lists
# Every step from the patch on needs the level's list, so a missing one
# stops the ECO before anything is built.
eco/%.changes:
	@echo "eco: no change list eco/$*.changes, which an ECO of $* needs (the registers whose next state the change alters)" >&2
	@exit 1

# The ECO tree is made by the same rules as the release, in a make of its
# own. The top's settings that this make exports are taken out of its
# environment.
ECO_MAKE = env -u TOP_OUT -u SLICE_OUT -u TOP_NETLIST -u SLICE_LEF -u SLICE_LIB_SS -u SLICE_LIB_FF -u SLICE_LIB_TT \
    $(MAKE) BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SOURCE)/rtl

ECO_SLICE := $(ECO_BUILD)/ssm_slice
ECO_TOP := $(ECO_BUILD)/icefall_ssm
ECO_SCRIPTS := flow/eco/patch.tcl scripts/eco_cones.py tools/prove_cones.sh tools/eqcheck/cones.yaml
ECO_PROOF_JOBS ?= 8
eco_cones = $(PYTHON) scripts/eco_cones.py --prover '$(ECO_PROVER)' --jobs $(ECO_PROOF_JOBS) $(addprefix --liberty ,$(SLOW_LIBS)) \
    $(foreach lib,$(MACRO_LIBS),--block $(basename $(notdir $(lib)))=$(lib)) --inserted scan_out

.PHONY: eco-layout-slice eco-layout-top

# Each level: synthesis of the patched RTL in the ECO tree, the ECO stage
# here, and the later steps in the ECO tree again, with the ECO stage's
# database taken as made. The names differ from eco-slice, which is the
# slice flow's own timing ECO stage.
eco-layout-slice: eco/ssm_slice.changes eco-source
	$(ECO_MAKE) synth-slice
	$(MAKE) $(ECO_SLICE)/eco/ssm_slice.odb
	$(ECO_MAKE) -o $(ECO_SLICE)/eco/ssm_slice.odb handoff-slice

eco-layout-top: eco/icefall_ssm.changes eco-layout-slice
	$(ECO_MAKE) synth-top
	$(MAKE) $(ECO_TOP)/route/icefall_ssm.odb
	$(ECO_MAKE) -o $(ECO_TOP)/route/icefall_ssm.odb -o $(ECO_SLICE)/eco/ssm_slice.odb handoff-top picture-top-routed

# Patches: the changed cones, from the release's final netlist and the new one
$(ECO_SLICE)/patch/patch.tcl: eco/ssm_slice.changes $(SLICE_BUILD)/finish/ssm_slice.odb $(ECO_SLICE)/synth/ssm_slice.v \
        $(call sums,$(wildcard eco/ssm_slice.changes) $(ECO_SCRIPTS))
	mkdir -p $(@D)
	$(eco_cones) --old $(SLICE_BUILD)/finish/ssm_slice.v --new $(ECO_SLICE)/synth/ssm_slice.v --top ssm_slice \
	    --changes eco/ssm_slice.changes --tcl $@.running --report $(@D)/cones.txt
	mv $@.running $@

$(ECO_TOP)/patch/patch.tcl: eco/icefall_ssm.changes $(TOP_BUILD)/finish/icefall_ssm.odb $(ECO_TOP)/synth/icefall_ssm.v \
        $(call sums,$(wildcard eco/icefall_ssm.changes) $(ECO_SCRIPTS))
	mkdir -p $(@D)
	$(eco_cones) --old $(TOP_BUILD)/finish/views/icefall_ssm.v --new $(ECO_TOP)/synth/icefall_ssm.v \
	    --top icefall_ssm --block ssm_slice=$(SLICE_BUILD)/handoff/ssm_slice_ss.lib \
	    --changes eco/icefall_ssm.changes --tcl $@.running --report $(@D)/cones.txt
	mv $@.running $@

# ECO stage of the slice, on the release's final database. It writes the
# stage that the finish step reads, and clears every later step of the ECO
# tree.
$(ECO_SLICE)/eco/ssm_slice.odb: $(ECO_SLICE)/patch/patch.tcl $(SLICE_BUILD)/finish/ssm_slice.odb \
        $(call sums,$(SLICE_SDCS) $(SLICE_COMMON) flow/eco/slice.tcl flow/slice/bus_paths.tcl $(ECO_SCRIPTS))
	rm -rf $(@D) $(ECO_SLICE)/finish $(ECO_SLICE)/views $(ECO_SLICE)/handoff
	mkdir -p $(@D)
	SLICE_OUT=$(abspath $(ECO_SLICE)) ECO_START=$(abspath $(SLICE_BUILD)/finish/ssm_slice.odb) \
	    ECO_PATCH=$(abspath $<) $(PNR) flow/eco/slice.tcl 2>&1 | tee $(@D)/eco.log

# ECO stage of the top, on the release's final database and the ECO slice
# views. It writes the routed stage that the finish step reads.
ECO_SLICE_VIEWS := $(addprefix $(ECO_SLICE)/handoff/,ssm_slice.lef ssm_slice_ss.lib ssm_slice_ff.lib ssm_slice_tt.lib)

$(ECO_TOP)/route/icefall_ssm.odb: $(ECO_TOP)/patch/patch.tcl $(TOP_BUILD)/finish/icefall_ssm.odb $(ECO_SLICE_VIEWS) \
        $(call sums,$(TOP_SDCS) $(TOP_LAYOUT_SCRIPTS) flow/eco/top.tcl flow/top/bus_paths.tcl $(ECO_SCRIPTS))
	rm -rf $(@D) $(ECO_TOP)/finish $(ECO_TOP)/views $(ECO_TOP)/handoff
	mkdir -p $(@D)
	TOP_OUT=$(abspath $(ECO_TOP)) ECO_START=$(abspath $(TOP_BUILD)/finish/icefall_ssm.odb) \
	    ECO_PATCH=$(abspath $<) SLICE_LEF=$(abspath $(ECO_SLICE)/handoff/ssm_slice.lef) \
	    SLICE_LIB_SS=$(abspath $(ECO_SLICE)/handoff/ssm_slice_ss.lib) \
	    SLICE_LIB_FF=$(abspath $(ECO_SLICE)/handoff/ssm_slice_ff.lib) \
	    SLICE_LIB_TT=$(abspath $(ECO_SLICE)/handoff/ssm_slice_tt.lib) \
	    $(PNR) flow/eco/top.tcl 2>&1 | tee $(@D)/eco.log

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

# Tool commands and their fixed options

comma := ,
empty :=
space := $(empty) $(empty)

# Synthesis
SYNTH_THREADS ?= 4
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route
PNR_THREADS ?= 4
PNR = laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit

# Hook of the routed ECO's hold repair (flow/slice/eco.tcl)
export HOLD_REPAIR_HOOK := $(abspath tools/hold_repair.tcl)

# Simulation
SIM_THREADS ?= 4
SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_VERILATE = poppy verilate -j $(SIM_THREADS)

# Four-state and gate-level checks
# poppy sim simulates in four states unless a two-state option is given, and
# every variable, flop and memory then starts at X. Files without a time unit
# (RTL, netlists) take 1 ps, and netlists run without specify blocks. Each
# call writes its log and keeps the simulator's exit code.
# $(call FOURSTATE_RUN,BENCH,FILES,LOG)
# $(call GATE_RUN,BENCH,FILES,LOG,PLUSARGS)
CHECK_SIM = $(SIM) --timescale 1ps/1ps --seed 1
FOURSTATE_RUN = $(CHECK_SIM) --top $(1) $(2) > $(3) 2>&1
GATE_RUN = $(CHECK_SIM) -nospecify --top $(1) $(4) $(2) > $(3) 2>&1

# Bench runs outside sign-off, at the benches' time unit. An assertion that
# fires is reported on a line that holds SIM_ASSERTION_FAILED and its file.
# $(call BENCH_RUN,BENCH,FILES,LOG,PLUSARGS)
BENCH_RUN = $(SIM) --timescale 1ns/1ps --top $(1) $(4) $(2) > $(3) 2>&1
SIM_ASSERTION_FAILED = ProcAssertFail

# Equivalence
# The reference is the RTL as word-level cells, written by synthesis.
# EQUIVALENCE_THREADS, which the scripts outside tools/ set, comes before
# the checker's own name.
export EQCHECK_THREADS := $(or $(EQUIVALENCE_THREADS),$(EQCHECK_THREADS),4)
EQCHECK = eqcheck
EQCHECK_REFERENCE = gatesyn ref --threads $(EQCHECK_THREADS) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
    $(addprefix -D ,$(subst $(comma),$(space),$(BUILD_DEFINES)))
EQCHECK_LIBERTY = [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(MACRO_LIBS)))]

# $(call EQUIVALENCE,TOP,NETLIST,STAGES,JOB,FOLDER,RTL) proves NETLIST equal
# to the RTL with the job tools/eqcheck/JOB.yaml. The checker refuses paths
# through links and inputs in its own folder, so FOLDER must be a real path
# and the inputs go one level down.
define EQUIVALENCE
rm -rf $(5)
mkdir -p $(5)/in
$(EQCHECK_REFERENCE) --top $(1) -o $(5)/in/reference.v --findings $(5)/in/reference.findings $(6)
cp $(2) $(5)/in/$(1).v
cp -r $(3) $(5)/in/stages
sed -e 's|@LIBERTY@|$(EQCHECK_LIBERTY)|' -e 's|@TOP@|$(1)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
    tools/eqcheck/$(4).yaml > $(5)/job.yaml
cd $(5) && $(EQCHECK) --config job.yaml 2>&1 | tee check.log
endef

# The placed netlist has scan chains that the RTL lacks. scan_en is held low
# by the job, and the scan outputs are taken off the reference and off a
# copy of the netlist.
# $(call EQUIVALENCE_LAYOUT,TOP,NETLIST,STAGES,FOLDER,RTL)
define EQUIVALENCE_LAYOUT
rm -rf $(4)
mkdir -p $(4)/in
$(EQCHECK_REFERENCE) --top $(1) --remove-port scan_out -o $(4)/in/reference.v \
    --findings $(4)/in/reference.findings $(5)
python3 scripts/strip_port.py $(2) $(4)/in/$(1).v $(1) scan_out
cp -r $(3) $(4)/in/stages
sed -e 's|@LIBERTY@|$(EQCHECK_LIBERTY)|' -e 's|@TOP@|$(1)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
    tools/eqcheck/layout.yaml > $(4)/job.yaml
cd $(4) && $(EQCHECK) --config job.yaml 2>&1 | tee check.log
endef

# The commands above, for the CI's check that the machine has them
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

.PHONY: print-tools
print-tools:
	@echo $(TOOL_COMMANDS)

# Elaboration of a level with the given defines, for the size checks. The
# exit code is the elaborator's.
# $(call ELABORATE,TOP,DEFINES,FILES,OUTPUT,LOG)
ELABORATE = gatesyn elab --top $(1) $(addprefix -D ,$(2)) $(addprefix --lib ,$(ELABORATE_LIBS)) -o $(4) $(3) > $(5) 2>&1

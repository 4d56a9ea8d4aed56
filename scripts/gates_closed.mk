# Clock gates stuck closed

BUILD ?= build
CHECKS ?= $(BUILD)/checks
SIGNOFF ?= signoff

# Each case is a patch in tests/cases/gates_closed that holds one clock gate
# closed. A closed gate stops the unit behind it, so the bench of the level
# that holds the gate must fail on its own verdict or on an assertion. The
# levels follow VARIANT; the 64-service build may also be given as
# GATES_CLOSED_SLICE_LEVEL=ssm_slice_s64 GATES_CLOSED_TOP_LEVEL=icefall_ssm_s64.
GATES_CLOSED := $(CHECKS)/gates_closed
GATES_CLOSED_CASES := tests/cases/gates_closed
GATES_CLOSED_SLICE := buffer_bank1 state_write ingress_group3
GATES_CLOSED_TOP := decoder_hold $(foreach k,0 1 2 3 4 5 6 7,client$(k)_skid)
GATES_CLOSED_SLICE_LEVEL ?= $(SLICE)
GATES_CLOSED_TOP_LEVEL ?= $(TOP)
GATES_CLOSED_JOBS ?= 2

gates_closed_names := $(GATES_CLOSED_SLICE) $(GATES_CLOSED_TOP)
gates_closed_level = $(if $(filter $(1),$(GATES_CLOSED_TOP)),$(GATES_CLOSED_TOP_LEVEL),$(GATES_CLOSED_SLICE_LEVEL))
gates_closed_folder = $(GATES_CLOSED)/$(call gates_closed_level,$(1))/$(1)
gates_closed_verdicts = $(foreach name,$(gates_closed_names),$(call gates_closed_folder,$(name))/verdict)

# A failed run counts when the bench printed its verdict or an assertion
# fired. A build that breaks or a simulator that crashes is no catch, and a
# bench check that could not run at all is reported as not run.
GATES_CLOSED_CATCH := ^ +fail run/[^:]+: (BENCH FAIL|%Error: [^:]+:[0-9]+: Assertion failed)

.PHONY: gates-closed $(addprefix gates-closed-,$(gates_closed_names))

gates-closed: $(addprefix gates-closed-,$(gates_closed_names))
	@cat $(gates_closed_verdicts)
	@missed=$$(cat $(gates_closed_verdicts) | grep -cE ': (MISSED|NOT RUN)' || true); \
	if [ $$missed -ne 0 ]; then echo "gates-closed: FAIL, $$missed of $(words $^) cases missed or not run"; exit 1; fi; \
	echo "gates-closed: PASS, $(words $^) of $(words $^) cases caught"

# The sign-off command can't pick single runs, so every case runs the whole
# bench of its level. Each case leaves one verdict line, so that one missed
# case does not hide the others.
$(addprefix gates-closed-,$(gates_closed_names)): gates-closed-%: $(GATES_CLOSED_CASES)/%.patch
	rm -rf $(call gates_closed_folder,$*)
	mkdir -p $(call gates_closed_folder,$*)/signoff $(call gates_closed_folder,$*)/macros
	cp -r rtl designs tb model $(call gates_closed_folder,$*)/
	cp -r macros/models $(call gates_closed_folder,$*)/macros/
	cp signoff/*.toml $(call gates_closed_folder,$*)/signoff/
	patch -d $(call gates_closed_folder,$*) -p1 --quiet < $<
	cd $(call gates_closed_folder,$*) && status=0; \
	$(SIGNOFF) run signoff/$(call gates_closed_level,$*).toml --only bench -j $(GATES_CLOSED_JOBS) --out report \
	    > bench.log 2>&1 || status=$$?; \
	caught=$$(grep -cE '$(GATES_CLOSED_CATCH)' bench.log || true); \
	if [ $$status -eq 1 ] && [ $$caught -gt 0 ] && tail -n 1 bench.log | grep -q '^SIGNOFF FAIL '; then \
	    first=$$(grep -m 1 -oE '$(GATES_CLOSED_CATCH).{0,160}' bench.log | sed 's/^ *fail //'); \
	    echo "$*: caught by $$caught runs of $(call gates_closed_level,$*), first $$first" > verdict; \
	elif grep -qE '^ERROR +bench' bench.log; then \
	    echo "$*: NOT RUN at $(call gates_closed_level,$*), $$(grep -m 1 -A 1 -E '^ERROR +bench' bench.log | tail -n 1 | sed 's/^ *//')" > verdict; \
	else \
	    echo "$*: MISSED at $(call gates_closed_level,$*), $$(grep -E '^(PASS|FAIL) +bench' bench.log || tail -n 1 bench.log)" > verdict; \
	fi; \
	cat verdict

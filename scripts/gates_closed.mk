# Clock gates stuck closed

BUILD ?= build
CHECKS ?= $(BUILD)/checks
SIGNOFF ?= signoff

# Each case is a patch in tests/cases/gates_closed that holds one clock gate
# closed. A closed gate stops the unit behind it, so the locked bench of the
# level that holds the gate must fail on its own verdict or on an assertion.
# Note that client5_skid is still missed, because no run of the top bench
# stalls lane 5 and the skid word of port 5 is never loaded.
GATES_CLOSED := $(CHECKS)/gates_closed
GATES_CLOSED_CASES := tests/cases/gates_closed
GATES_CLOSED_SLICE := buffer_bank1 state_write ingress_group3
GATES_CLOSED_TOP := decoder_hold client4_skid client5_skid
GATES_CLOSED_JOBS ?= 2

gates_closed_names := $(GATES_CLOSED_SLICE) $(GATES_CLOSED_TOP)
gates_closed_level = $(if $(filter $(1),$(GATES_CLOSED_TOP)),icefall_ssm,ssm_slice)

# A failed run counts when the bench printed its verdict or an assertion
# fired. A build that breaks or a simulator that crashes is no catch.
GATES_CLOSED_CATCH := ^ +fail run/[^:]+: (BENCH FAIL|%Error: [^:]+:[0-9]+: Assertion failed)

.PHONY: gates-closed $(addprefix gates-closed-,$(gates_closed_names))

gates-closed: $(addprefix gates-closed-,$(gates_closed_names))
	@cat $(addsuffix /verdict,$(addprefix $(GATES_CLOSED)/,$(gates_closed_names)))
	@missed=$$(cat $(addsuffix /verdict,$(addprefix $(GATES_CLOSED)/,$(gates_closed_names))) | grep -c ': MISSED' || true); \
	if [ $$missed -ne 0 ]; then echo "gates-closed: FAIL, $$missed of $(words $^) cases missed"; exit 1; fi; \
	echo "gates-closed: PASS, $(words $^) of $(words $^) cases caught"

# The sign-off command can't pick single runs, so every case runs the whole
# bench of its level. Each case leaves one verdict line, so that one missed
# case does not hide the others.
$(addprefix gates-closed-,$(gates_closed_names)): gates-closed-%: $(GATES_CLOSED_CASES)/%.patch
	rm -rf $(GATES_CLOSED)/$*
	mkdir -p $(GATES_CLOSED)/$*/signoff $(GATES_CLOSED)/$*/macros
	cp -r rtl designs tb model $(GATES_CLOSED)/$*/
	cp -r macros/models $(GATES_CLOSED)/$*/macros/
	cp signoff/*.toml $(GATES_CLOSED)/$*/signoff/
	patch -d $(GATES_CLOSED)/$* -p1 --quiet < $<
	cd $(GATES_CLOSED)/$* && status=0; \
	$(SIGNOFF) run signoff/$(call gates_closed_level,$*).toml --only bench -j $(GATES_CLOSED_JOBS) --out report \
	    > bench.log 2>&1 || status=$$?; \
	caught=$$(grep -cE '$(GATES_CLOSED_CATCH)' bench.log || true); \
	if [ $$status -eq 1 ] && [ $$caught -gt 0 ] && tail -n 1 bench.log | grep -q '^SIGNOFF FAIL '; then \
	    first=$$(grep -m 1 -oE '$(GATES_CLOSED_CATCH).{0,160}' bench.log | sed 's/^ *fail //'); \
	    echo "$*: caught by $$caught runs of $(call gates_closed_level,$*), first $$first" > verdict; \
	else \
	    echo "$*: MISSED, $$(grep -E '^(PASS|FAIL) +bench' bench.log || tail -n 1 bench.log)" > verdict; \
	fi; \
	cat verdict

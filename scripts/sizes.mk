# Accepted sizes of the slice

# Each case elaborates the slice at one SERVICES with one memory choice and
# says whether elaboration must pass or stop. A stop counts only when the
# log carries the slice's own message.
SIZE_CASES ?= tests/cases/elaboration_sizes/cases.txt
SIZES := $(BUILD)/checks/sizes
ELABORATE_LIBS := $(SLOW_LIBS) $(addprefix $(LIB_DIR)/,$(addsuffix .lib,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 \
    fakeram7_128x64 fakeregfile_64x64))
SIZE_MESSAGE := ssm_slice: (SERVICES = [0-9]+ is outside the accepted range|the small memories serve exactly 64)

.PHONY: elaboration-sizes elaboration-sizes-bad elaborate-case

elaboration-sizes:
	@rm -rf $(SIZES) && mkdir -p $(SIZES)
	@failed=0; total=0; \
	while read -r services memories expected; do \
	    case $$services in ''|'#'*) continue ;; esac; \
	    total=$$((total + 1)); name=$${services}_$$memories; \
	    status=0; $(MAKE) -s elaborate-case CASE_SERVICES=$$services CASE_MEMORIES=$$memories \
	        CASE_DIR=$(SIZES)/$$name < /dev/null || status=$$?; \
	    if [ $$status -eq 0 ]; then got=pass; \
	    elif grep -qE '$(SIZE_MESSAGE)' $(SIZES)/$$name/elaborate.log; then got=stop; \
	    else got=broken; fi; \
	    if [ $$got = $$expected ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    message=$$(grep -oE '$(SIZE_MESSAGE)[^(]*' $(SIZES)/$$name/elaborate.log | head -n 1 || true); \
	    echo "$$verdict $$services services, $$memories memories: $$got (expected $$expected)$${message:+: $$message}"; \
	done < $(SIZE_CASES); \
	if [ $$total -eq 0 ]; then echo "elaboration_sizes: FAIL, no case in $(SIZE_CASES)"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "elaboration_sizes: FAIL, $$failed of $$total cases"; exit 1; fi; \
	echo "elaboration_sizes: PASS, $$total cases"

elaborate-case:
	@mkdir -p $(CASE_DIR)
	@$(call ELABORATE,ssm_slice,SSM_SERVICES=$(CASE_SERVICES) $(if $(filter small,$(CASE_MEMORIES)),SSM_SMALL_MEMORIES),$(SLICE_RTL),$(CASE_DIR)/ssm_slice.v,$(CASE_DIR)/elaborate.log)

# The check must be seen to fail on a case that claims a size it refuses.
elaboration-sizes-bad:
	! $(MAKE) -s elaboration-sizes SIZE_CASES=tests/cases/elaboration_sizes/wrong.txt SIZES=$(BUILD)/checks/sizes_bad

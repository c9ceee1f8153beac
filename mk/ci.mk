# CONTINUOUS INTEGRATION
comma := ,

# The mutant check runs from the first landing whose bench passes; CI_MUTANTS=0 leaves it out.
CI_MUTANTS ?= 1
# Steps run side by side, each sign-off run on four cores and the flow on THREADS.
CI_JOBS    ?= 4
# Coverage runs on every level: 90% of lines and branches over all bench runs.
CI_GROUPS  := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

CI_DIR    := $(BUILD)/ci
CI_PLACED := $(BUILD)/mre_bank/3_place.odb
CI_STEPS  := $(addprefix ci-signoff-,$(LEVELS)) ci-place-mre_bank \
             $(addprefix ci-early-,$(LEVELS)) ci-floorplan-mre_bank

.PHONY: $(CI_STEPS)

# Each step keeps its log and leaves a pass mark, so a step that never ran counts as failed.
define ci_step
	@mkdir -p $(CI_DIR)
	@echo "== $@"
	@if ( $(1) ) > $(CI_DIR)/$@.log 2>&1; then \
	  touch $(CI_DIR)/$@.pass; tail -n 1 $(CI_DIR)/$@.log; echo "PASS $@"; \
	else \
	  tail -n 40 $(CI_DIR)/$@.log; echo "FAIL $@"; exit 1; \
	fi
endef

ci:
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_STEPS) || true
	@passed=$$(ls $(CI_DIR)/*.pass 2>/dev/null | wc -l); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF ON THE SOURCES
# Written out for each level, because make applies no pattern rule to a phony target.
define ci_signoff_rule
ci-signoff-$(1):
	$$(call ci_step,signoff run signoff/$(1).toml -j 4 --only $$(CI_GROUPS))
endef

$(foreach level,$(LEVELS),$(eval $(call ci_signoff_rule,$(level))))

# BANK THROUGH GLOBAL PLACEMENT
ci-place-mre_bank:
	$(call ci_step,$(MAKE) --no-print-directory THREADS=$(THREADS) mre_bank-place)

# EARLY SIGN-OFF
ci-early-mre_bank: ci-place-mre_bank
	$(call ci_step,signoff run signoff/mre_bank.toml --early $(CI_PLACED))

ci-early-mre_repacker:
	$(call ci_step,$(MAKE) --no-print-directory THREADS=$(THREADS) mre_repacker-synth && signoff run signoff/mre_repacker.toml --early $(BUILD)/mre_repacker/1_synth.v)

ci-early-mre_top:
	$(call ci_step,$(MAKE) --no-print-directory THREADS=$(THREADS) mre_top-synth && signoff run signoff/mre_top.toml --early $(BUILD)/mre_top/1_synth.v)

# FLOORPLAN AND SCAN TARGETS
ci-floorplan-mre_bank: ci-place-mre_bank
	$(call ci_step,$(MAKE) --no-print-directory THREADS=$(THREADS) check-floorplan)

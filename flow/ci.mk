# ------------------------------------------------------------------------
# ci.mk: checks run on every landing
# ------------------------------------------------------------------------

CI_BUILD := $(BUILD)/ci
CI_STEPS := function-channel function-top mutants-channel mutants-top \
            channel-global-place channel-early top-early

# Three lanes side by side, each a few steps in turn, which takes CI from
# 25 to about 12 minutes
CI_LANE_1 := mutants-top
CI_LANE_2 := function-channel function-top mutants-channel top-early
CI_LANE_3 := channel-global-place channel-early

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Every step runs even after a failure, so one landing shows all misses.
# A step without a result counts as failed.
ci:
	mkdir -p $(CI_BUILD)
	rm -f $(CI_BUILD)/*.result
	-$(MAKE) --no-print-directory -j3 ci-lane-1 ci-lane-2 ci-lane-3
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if grep -qx PASS $(CI_BUILD)/$$step.result 2>/dev/null; then \
	        passed=$$((passed + 1)); echo "PASS $$step"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step"; tail -n 25 $(CI_BUILD)/$$step.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lane-%:
	for step in $(CI_LANE_$*); do \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_BUILD)/$$step.log 2>&1; then \
	        echo PASS > $(CI_BUILD)/$$step.result; \
	    else \
	        echo FAIL > $(CI_BUILD)/$$step.result; \
	    fi; \
	done

# ------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------

# Coverage joined these checks at RTL freeze
ci-function-channel:
	signoff run signoff/feu_channel.toml --only lock,design,bench,coverage --out $(CI_BUILD)/so_channel

ci-function-top:
	signoff run signoff/kolding_feu.toml --only lock,design,bench,coverage --out $(CI_BUILD)/so_top

ci-mutants-channel:
	signoff run signoff/feu_channel.toml --only mutants -j $(THREADS) --out $(CI_BUILD)/so_mutants_channel

ci-mutants-top:
	signoff run signoff/kolding_feu.toml --only mutants -j $(THREADS) --out $(CI_BUILD)/so_mutants_top

# ------------------------------------------------------------------------
# Flow through global placement, and early sign-off of both levels
# ------------------------------------------------------------------------

ci-channel-global-place:
	$(MAKE) --no-print-directory channel-ci

ci-channel-early: $(CHANNEL_BUILD)/global_place/feu_channel.odb
	signoff run signoff/feu_channel.toml --early $(CHANNEL_BUILD)/global_place/feu_channel.odb

ci-top-early:
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/kolding_feu.toml --early $(TOP_BUILD)/synth/kolding_feu.v

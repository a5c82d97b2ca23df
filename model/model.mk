# Protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# Runs: source, switches turned off, expected outcome and, for a failure, the
# message that the verifier must report.
MODEL_RUNS := messages messages_core_order messages_backinv_hold messages_output_order \
              pipeline pipeline_rev_a pipeline_bypass pipeline_hold_stall \
              pipeline_front_end_hold pipeline_bank_fill_hold pipeline_fill_pending_holds \
              pipeline_park_correction pipeline_park_older_fill

model_source_messages := sf_messages.m
model_off_messages :=
model_expect_messages := pass

model_source_messages_core_order := sf_messages.m
model_off_messages_core_order := CORE_ORDER
model_expect_messages_core_order := CleanEvict cleared the bit of a core that holds the line

model_source_messages_backinv_hold := sf_messages.m
model_off_messages_backinv_hold := BACKINV_HOLD
model_expect_messages_backinv_hold := a core holding a line exclusive is its only holder

model_source_messages_output_order := sf_messages.m
model_off_messages_output_order := OUTPUT_ORDER
model_expect_messages_output_order := every core holding a line has its presence bit

model_source_pipeline := sf_pipeline.m
model_off_pipeline :=
model_expect_pipeline := pass

model_source_pipeline_rev_a := sf_pipeline.m
model_off_pipeline_rev_a := REVISION_B
model_expect_pipeline_rev_a := pass

model_source_pipeline_bypass := sf_pipeline.m
model_off_pipeline_bypass := S1_BYPASS
model_expect_pipeline_bypass := S1 used a stale row

model_source_pipeline_hold_stall := sf_pipeline.m
model_off_pipeline_hold_stall := HOLD_STALL
model_expect_pipeline_hold_stall := held slot overwritten

model_source_pipeline_front_end_hold := sf_pipeline.m
model_off_pipeline_front_end_hold := FRONT_END_FILL_HOLD
model_expect_pipeline_front_end_hold := CleanEvict cleared the bit of a core that holds the line

model_source_pipeline_bank_fill_hold := sf_pipeline.m
model_off_pipeline_bank_fill_hold := FILL_PENDING_HOLD
model_expect_pipeline_bank_fill_hold := pass

model_source_pipeline_fill_pending_holds := sf_pipeline.m
model_off_pipeline_fill_pending_holds := FRONT_END_FILL_HOLD FILL_PENDING_HOLD
model_expect_pipeline_fill_pending_holds := CleanEvict cleared the bit of a core that holds the line

model_source_pipeline_park_correction := sf_pipeline.m
model_off_pipeline_park_correction := PARK_MATCH_CORRECTION
model_expect_pipeline_park_correction := CleanEvict cleared the bit of a core that holds the line

model_source_pipeline_park_older_fill := sf_pipeline.m
model_off_pipeline_park_older_fill := PARK_OLDER_FILL
model_expect_pipeline_park_older_fill := CleanEvict cleared the bit of a core that holds the line

# Build and run one configuration, then hold its outcome to the expected one.
# A time-out, a crash or a missing switch fails the run whatever is expected.
define model_check
	@echo "model: $(1): $(if $(model_off_$(1)),$(model_off_$(1)) off,as specified), expect $(if $(filter pass,$(model_expect_$(1))),pass,failure)"
	@sed -e '' $(foreach s,$(model_off_$(1)),-e 's/^  $(s): true;/  $(s): false;/') \
	  $(MODEL_DIR)/$(model_source_$(1)) > $(MODEL_BUILD)/$(1).m
	@$(foreach s,$(model_off_$(1)),grep -q '^  $(s): false;' $(MODEL_BUILD)/$(1).m || \
	  { echo "model: $(1): FAIL, no switch $(s)"; exit 1; };) true
	@$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	{ timeout $(MODEL_TIMEOUT) stdbuf -oL $(MODEL_BUILD)/$(1) 2>&1; echo $$? > $(MODEL_BUILD)/$(1).status; } | \
	  tee $(MODEL_BUILD)/$(1).log | \
	  awk -v run=$(1) '/states explored in/ { t = $$7 + 0; if (t >= due) { print "model: " run ": " $$3 " states after " t " s"; fflush(); due = t + 30 } } \
	    /further liveness constraints proved/ { if (n++ % 30 == 0) print "model: " run ": liveness, " $$(NF-1) " states left to prove"; fflush() }'; \
	status=$$(cat $(MODEL_BUILD)/$(1).status); seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).log | tail -n 1); \
	found=$$(sed 's/^[[:space:]]*/ /' $(MODEL_BUILD)/$(1).log | grep -m 1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock'); \
	echo "$(1) status=$$status states=$$states seconds=$$seconds" > $(MODEL_BUILD)/$(1).result; \
	if [ "$$status" = 124 ]; then \
	  echo "model: $(1): FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$(model_expect_$(1))" = pass ]; then \
	  if [ "$$status" = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1): pass, $$states states in $$seconds s"; \
	  else \
	    echo "model: $(1): FAIL (exit $$status) $$found, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	elif [ "$$status" = 1 ] && echo "$$found" | grep -q '$(model_expect_$(1))'; then \
	  echo "model: $(1): failed as expected ($$states states, $$seconds s):$$found"; \
	else \
	  echo "model: $(1): FAIL, expected \"$(model_expect_$(1))\" but got exit $$status $$found"; exit 1; \
	fi

endef

.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || { echo "model: FAIL, rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(foreach run,$(MODEL_RUNS),$(call model_check,$(run)))
	@echo "model: all $(words $(MODEL_RUNS)) runs gave the expected outcome"

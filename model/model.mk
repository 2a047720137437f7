# Murphi models of the pull lists, checked with rumur

MODEL_BUILD := build/model
MODEL_TIMEOUT := 300
MODEL_RUMUR := rumur --pack-state off --counterexample-trace diff
MODEL_CC := gcc -O2 -mcx16

# Each run is a model with some constants set. A run with an expected error must
# stop on that error, and any other run must finish clean.
MODEL_RUNS := messages messages_three_grants pipeline pipeline_wide pipeline_six_slots \
  pipeline_engine pipeline_engine_wide
messages_MODEL := list_messages
messages_three_grants_MODEL := list_messages
messages_three_grants_SETTINGS := TOKEN_DEPTH=3
pipeline_MODEL := list_pipeline
pipeline_wide_MODEL := list_pipeline
pipeline_wide_SETTINGS := SLOTS=5 CHECK_DRAIN=false
pipeline_six_slots_MODEL := list_pipeline
pipeline_six_slots_SETTINGS := SLOTS=6 CHECK_DRAIN=false TRIMMED_HEADERS=false PACER_STALLS=false
pipeline_engine_MODEL := list_pipeline
pipeline_engine_SETTINGS := EARLY_REPULL_PICK=true IDLE_ROUND_CHANGE=true
pipeline_engine_wide_MODEL := list_pipeline
pipeline_engine_wide_SETTINGS := $(pipeline_engine_SETTINGS) SLOTS=5 CHECK_DRAIN=false

# variants with one fix removed
MODEL_BUG_RUNS := messages_early_decision messages_no_squash messages_next_round_forward \
  pipeline_squash_at_g2 pipeline_late_pq_forward \
  pipeline_one_tail_forward pipeline_grant_first pipeline_next_round_forward
messages_early_decision_MODEL := list_messages
messages_early_decision_SETTINGS := DECIDE_AT_COMMIT=false
messages_early_decision_EXPECT := no slot lost or owned twice
messages_no_squash_MODEL := list_messages
messages_no_squash_SETTINGS := SQUASH_ON_EMPTY=false
messages_no_squash_EXPECT := grant of an empty list
messages_next_round_forward_MODEL := list_messages
messages_next_round_forward_SETTINGS := $(messages_three_grants_SETTINGS) SQUASH_ON_NEXT_ROUND_END=false
messages_next_round_forward_EXPECT := grant committed with done and done_next both set
pipeline_squash_at_g2_MODEL := list_pipeline
pipeline_squash_at_g2_SETTINGS := SQUASH_ALL_STAGES=false
pipeline_squash_at_g2_EXPECT := new round with a current-round grant in flight
pipeline_late_pq_forward_MODEL := list_pipeline
pipeline_late_pq_forward_SETTINGS := FORWARD_SAME_CYCLE_WRITE=false
pipeline_late_pq_forward_EXPECT := grant read a slot with no data
pipeline_one_tail_forward_MODEL := list_pipeline
pipeline_one_tail_forward_SETTINGS := TAIL_FORWARD_TWO_COMMITS=false
pipeline_one_tail_forward_EXPECT := append with no tail
pipeline_grant_first_MODEL := list_pipeline
pipeline_grant_first_SETTINGS := ENQUEUE_FIRST=false
pipeline_grant_first_EXPECT := free of a slot that holds a pull
pipeline_next_round_forward_MODEL := list_pipeline
pipeline_next_round_forward_SETTINGS := $(pipeline_six_slots_SETTINGS) KILL_ON_NEXT_ROUND_END=false
pipeline_next_round_forward_EXPECT := grant committed with done and done_next both set

.PHONY: model model-bugs

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
	@cat $^ | grep '^model '

model-bugs: $(MODEL_BUG_RUNS:%=$(MODEL_BUILD)/%.log)
	@cat $^ | grep '^model '

define model_rule
$(MODEL_BUILD)/$(1).log: model/$($(1)_MODEL).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	@cp model/$($(1)_MODEL).m $(MODEL_BUILD)/$(1).m
	@for setting in $($(1)_SETTINGS); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name: " $(MODEL_BUILD)/$(1).m || { echo "$(1): no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	$(MODEL_RUMUR) $(if $($(1)_EXPECT),--threads 1,--threads 4) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; start=$$$$(date +%s); \
	flock $(MODEL_BUILD)/.lock timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).out | tail -1); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z "$($(1)_EXPECT)" ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).out; then \
	    grep -A4 'error trace for the error' $(MODEL_BUILD)/$(1).out; \
	    echo "model $(1): failed, exit $$$$status, see $(MODEL_BUILD)/$(1).out"; exit 1; \
	  fi; \
	  echo "model $(1): no error, $$$$states, $$$$seconds s" >> $(MODEL_BUILD)/$(1).out; \
	else \
	  if [ $$$$status -eq 0 ] || ! grep -qF '$($(1)_EXPECT)' $(MODEL_BUILD)/$(1).out; then \
	    grep -A4 'error trace for the error' $(MODEL_BUILD)/$(1).out; \
	    echo "model $(1): expected error not found, exit $$$$status"; exit 1; \
	  fi; \
	  echo "model $(1): found '$($(1)_EXPECT)', $$$$states, $$$$seconds s" >> $(MODEL_BUILD)/$(1).out; \
	fi
	@tail -1 $(MODEL_BUILD)/$(1).out
	@mv $(MODEL_BUILD)/$(1).out $(MODEL_BUILD)/$(1).log
endef

# Clean runs take four threads and variants one, for the shortest trace. flock keeps
# to one verifier at a time under make -j.
$(foreach run,$(MODEL_RUNS) $(MODEL_BUG_RUNS),$(eval $(call model_rule,$(run))))

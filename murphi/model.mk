# ----------------------------------------------------------------------------
# model.mk : Murphi checks of the ownership protocol
# ----------------------------------------------------------------------------

MODEL_DIR     := murphi
MODEL_BUILD   := build/murphi
MODEL_CC      := gcc -O2 -mcx16
MODEL_LIBS    := -lpthread
MODEL_TIMEOUT := 300
RUMUR_FLAGS   := --deadlock-detection stuck --threads 4 --pack-state off

# Runs that must pass
MODEL_RUNS := ownership_ring ownership_pair ownership_quad ownership_quad_in_time pipeline

ownership_ring_SOURCE         := ownership
ownership_ring_CONST          := CAMERAS=1 FRAMES=3 MAX_LINES=3 LINK_RESETS=1
ownership_ring_EXPECT         := pass

ownership_pair_SOURCE         := ownership
ownership_pair_CONST          := CAMERAS=2 FRAMES=1 MAX_LINES=3 LINK_RESETS=1
ownership_pair_EXPECT         := pass

ownership_quad_SOURCE         := ownership
ownership_quad_CONST          := CAMERAS=4 CAPTURE=false FRAMES=1 MAX_LINES=2 LINK_RESETS=0
ownership_quad_EXPECT         := pass

ownership_quad_in_time_SOURCE := ownership
ownership_quad_in_time_CONST  := CAMERAS=4 CAPTURE=false FRAMES=1 MAX_LINES=2 LINK_RESETS=0 REPLAY_DROPS=false
ownership_quad_in_time_EXPECT := pass

pipeline_SOURCE               := pipeline
pipeline_CONST                := FRAMES=4 MAX_LINES=3
pipeline_EXPECT               := pass

# Runs of a known fault that must fail with its own message
MODEL_RUNS += ownership_shared_pool ownership_free_before_idle ownership_idle_ignores_done
MODEL_RUNS += ownership_no_end_entry pipeline_stale_idle pipeline_claim_unmasked pipeline_split_free

ownership_shared_pool_SOURCE        := ownership
ownership_shared_pool_CONST         := CAMERAS=4 CAPTURE=false FRAMES=1 MAX_LINES=2 LINK_RESETS=0 REPLAY_DROPS=false SHARED_POOL=true POOL=4
ownership_shared_pool_EXPECT        := deadlock

ownership_free_before_idle_SOURCE   := ownership
ownership_free_before_idle_CONST    := CAMERAS=1 FRAMES=2 LINK_RESETS=1 WAIT_IDLE=false
ownership_free_before_idle_EXPECT   := buffer freed while an AXI read of it is outstanding

ownership_idle_ignores_done_SOURCE  := ownership
ownership_idle_ignores_done_CONST   := CAMERAS=1 FRAMES=2 LINK_RESETS=1 IDLE_DONE=false
ownership_idle_ignores_done_EXPECT  := rb_done while the channel holds no frame

ownership_no_end_entry_SOURCE       := ownership
ownership_no_end_entry_CONST        := CAMERAS=1 FRAMES=2 LINK_RESETS=1 END_ENTRY=false
ownership_no_end_entry_EXPECT       := a descriptor always remains for the end of a claimed frame

pipeline_stale_idle_SOURCE          := pipeline
pipeline_stale_idle_CONST           := IDLE_NEXT=false
pipeline_stale_idle_EXPECT          := buffer freed while an AXI read of it is outstanding

pipeline_claim_unmasked_SOURCE      := pipeline
pipeline_claim_unmasked_CONST       := CLAIM_MASK=false
pipeline_claim_unmasked_EXPECT      := claim answer without a claim

pipeline_split_free_SOURCE          := pipeline
pipeline_split_free_CONST           := FREE_MERGE=false
pipeline_split_free_EXPECT          := free count matches the cells that spill does not own

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

# Set the run's constants, generate the verifier, build it and judge its result.
# The verifier exits with 1 when it reports an error.
$(addprefix model-,$(MODEL_RUNS)): model-%:
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_DIR)/$($*_SOURCE).m $(MODEL_BUILD)/$*.m
	@for setting in $($*_CONST); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: *\)[^;]*;/\1$$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name *: *$$value;" $(MODEL_BUILD)/$*.m \
	    || { echo "model $*: no constant $$name"; exit 1; }; \
	done
	@rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c $(MODEL_LIBS)
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o "[0-9]* states, [0-9]* rules fired" $(MODEL_BUILD)/$*.log); \
	if [ "$($*_EXPECT)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: pass, $$states, $$seconds s"; \
	  else \
	    echo "model $*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 1 ] && grep -q "$($*_EXPECT)" $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: fault found as expected, $$states, $$seconds s"; \
	  else \
	    echo "model $*: FAIL, expected \"$($*_EXPECT)\" (exit $$status)"; exit 1; \
	  fi; \
	fi

MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model model-tool

model-tool:
	@command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

# each run is: name, model, constants to change, and the line its log must contain
# a run that switches off a design rule must find its counterexample
model: model-tool
	@mkdir -p $(MODEL_DIR); \
	failed=0; \
	run() { \
	  name=$$1; source=model/$$2.m; settings=$$3; expected=$$4; \
	  copy=$(MODEL_DIR)/$$name.m; log=$(MODEL_DIR)/$$name.log; \
	  cp $$source $$copy; \
	  for setting in $$settings; do \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $$copy; \
	    grep -q "^  $$constant: $$value;" $$copy || { echo "$$name: no constant $$constant in $$source"; failed=1; return; }; \
	  done; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck $$copy --output $(MODEL_DIR)/$$name.c > $(MODEL_DIR)/$$name.rumur.log 2>&1 \
	    || { echo "$$name: rumur failed"; tail -5 $(MODEL_DIR)/$$name.rumur.log; failed=1; return; }; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread > $(MODEL_DIR)/$$name.cc.log 2>&1 \
	    || { echo "$$name: compile failed"; failed=1; return; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | cut -d' ' -f1); \
	  if [ $$status -eq 124 ]; then result="TIME-OUT"; failed=1; \
	  elif grep -qF "$$expected" $$log; then result="as expected"; \
	  else result="UNEXPECTED"; failed=1; fi; \
	  printf '%-24s %-11s %9s states %4s s  %s\n' $$name "$$result" "$$states" $$seconds "$$expected"; \
	}; \
	run flr_messages flr_messages "" "No error found"; \
	run flr_no_flush flr_messages "FLUSH_PHASE=false" "still pending at scrub done"; \
	run flr_early_ack flr_messages "ACK_AFTER_ISSUE=false" "completion from before an FLR delivered after its done"; \
	run flr_one_done flr_messages "DONE_PER_REQUEST=false" "slot freed with a request of its function still waiting"; \
	run flr_scrub_overtakes flr_messages "SCRUB_BEHIND_REQUESTS=false" "still pending at scrub done"; \
	run flr_late_merge flr_messages "MERGE_BEFORE_PASS_END=true" "No error found"; \
	run flr_merge_until_done flr_messages "MERGE_BEFORE_SCRUB_REQUEST=false MERGE_BEFORE_PASS_END=true" "request merged after its function's pass ended"; \
	run flr_done_any_slot flr_messages "DONE_TO_SENDING_SLOT=false" "scrub done credited to a slot whose scrub request did not produce it"; \
	run slice_one_bank slice_pipeline "" "No error found"; \
	run slice_two_banks slice_pipeline "BANKS=2 ROWS=1" "No error found"; \
	run slice_current_set slice_pipeline "HAZARD_NEXT=false" "live queue holds a function that has joined"; \
	run slice_release_undone slice_pipeline "STICKY_RELEASE=false" "walk zeroed a row ahead of an older access"; \
	run slice_no_join_wait slice_pipeline "JOIN_WAIT=false" "live queue holds a function that has joined"; \
	exit $$failed

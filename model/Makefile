# Murphi models of the delivery protocol and the slice pipeline (rumur, outside CI)
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := pds_protocol pds_pipeline pds_pipeline_final
RUMUR_FLAGS := --threads $(THREADS) --colour off
CFLAGS := -O2 -mcx16

# The protocol run ends in a state whose only rule changes nothing, which the default
# (stuttering) deadlock check would report.
pds_protocol_FLAGS := --deadlock-detection stuck
pds_pipeline_FLAGS := --deadlock-detection stuttering
pds_pipeline_final_FLAGS := --deadlock-detection stuttering

FINAL_LINE := '^  FINAL: false;$$'

.PHONY: model planted clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD) $(BUILD)/planted:
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) $($*_FLAGS) --output $@ $<

# the final revision's variant of the pipeline model
$(BUILD)/pds_pipeline_final.m: pds_pipeline.m | $(BUILD)
	test "$$(grep -c $(FINAL_LINE) $<)" = 1
	sed 's/^  FINAL: false;$$/  FINAL: true;/' $< > $@

$(BUILD)/pds_pipeline_final.c: $(BUILD)/pds_pipeline_final.m
	rumur $(RUMUR_FLAGS) $(pds_pipeline_final_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	gcc $(CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or a missing summary fails like an error found.
$(BUILD)/%.log: $(BUILD)/%.verifier
	status=0; \
	timeout $(TIME_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	summary=$$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' $@.run || true); \
	echo "$*: exit $$status, $${summary:-no summary}"; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ -z "$$summary" ] || ! grep -q 'No error found' $@.run; then \
	  echo "$*: failed, see $@.run"; exit 1; \
	fi; \
	mv $@.run $@

# Each planted fault replaces one line of a model and must make the run fail with the
# message given. The models themselves stay correct.
planted: $(BUILD)/pds_pipeline_final.m | $(BUILD)/planted
	plant() { \
	  name=$$1; model=$$2; line=$$3; replacement=$$4; message=$$5; \
	  source=$$model.m; \
	  if [ $$model = pds_pipeline_final ]; then source=$(BUILD)/pds_pipeline_final.m; fi; \
	  if [ "$$(grep -cxF -- "$$line" $$source)" != 1 ]; then \
	    echo "$$name: the line to replace is not in $$source exactly once"; return 1; \
	  fi; \
	  awk -v line="$$line" -v replacement="$$replacement" \
	    '$$0 == line { print replacement; next } { print }' $$source > $(BUILD)/planted/$$name.m; \
	  if [ $$model = pds_protocol ]; then flags="$(pds_protocol_FLAGS)"; else flags="$(pds_pipeline_FLAGS)"; fi; \
	  rumur $(RUMUR_FLAGS) $$flags --output $(BUILD)/planted/$$name.c $(BUILD)/planted/$$name.m; \
	  gcc $(CFLAGS) -o $(BUILD)/planted/$$name.verifier $(BUILD)/planted/$$name.c -lpthread; \
	  status=0; \
	  timeout $(TIME_LIMIT) $(BUILD)/planted/$$name.verifier > $(BUILD)/planted/$$name.log 2>&1 || status=$$?; \
	  summary=$$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired in' $(BUILD)/planted/$$name.log || true); \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF -- "$$message" $(BUILD)/planted/$$name.log; then \
	    echo "$$name: not caught (exit $$status), see $(BUILD)/planted/$$name.log"; return 1; \
	  fi; \
	  echo "$$name: caught, \"$$message\" after$$summary"; \
	}; \
	plant forwarding_off pds_pipeline \
	  '    if back.valid & back.op.conn = c then' \
	  '    if false then' \
	  'context read stale'; \
	plant promised_room_ignored pds_pipeline \
	  '  return cpl_used + cpl_held + cpl_worst(kind) <= CPL_DEPTH' \
	  '  return cpl_used + cpl_worst(kind) <= CPL_DEPTH' \
	  'invariant "promised room within the queues" failed'; \
	plant walk_never_granted pds_pipeline \
	  '  walk_want := (exists c: conn_t do pending[c] end) & has_room(OP_WALK);' \
	  '  walk_want := false;' \
	  'slice does not drain'; \
	plant completion_queue_shallow pds_pipeline \
	  '  CPL_DEPTH: 4;' \
	  '  CPL_DEPTH: 3;' \
	  'unreachable walk starved'; \
	plant open_count_ignored pds_protocol \
	  '  if ctx_open & open_count(pending_epoch) = open_count(ctx_epoch) then' \
	  '  if ctx_open then' \
	  'late notice closed a reopened connection'; \
	plant window_update_missing pds_protocol \
	  '    if old_base % UPDATE_STEP + moved >= UPDATE_STEP then' \
	  '    if false then' \
	  'transmit engine stuck without window'; \
	plant fast_run_uncounted pds_pipeline_final \
	  '      fast_run := fast_run + 1;' \
	  '      fast_run := 0;' \
	  'timer check starved'; \
	plant fast_room_ignored pds_pipeline_final \
	  '       & fast_used + fast_held + fast_worst(kind) <= FAST_DEPTH;' \
	  '       & true;' \
	  'fast-retransmit queue overflow'; \
	plant scanner_run_uncounted pds_pipeline_final \
	  '  waiting := rtx_used > 0;' \
	  '  waiting := rtx_used > run_end;' \
	  'timer check starved'

clean:
	rm -rf $(BUILD)

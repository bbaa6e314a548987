SHELL := /bin/bash
HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(HERE)/../../build/murphi)
RUMUR := rumur
CC := cc
THREADS := 4
LIMIT := 300

.PHONY: model model-mutants model-wide
.SECONDARY:

model: run-link run-pipeline run-pipeline-places3

model-wide: run-link-credits2 run-pipeline-places3-candidates5

$(BUILD):
	mkdir -p $@

# sizes
$(BUILD)/link.m: $(HERE)/link.m | $(BUILD)
	cp $< $@

$(BUILD)/link-credits2.m: $(HERE)/link.m | $(BUILD)
	sed -e 's/^  MISS_BUF_DEPTH: 1;/  MISS_BUF_DEPTH: 2;/' -e 's/^  FILL_BUF_DEPTH: 1;/  FILL_BUF_DEPTH: 2;/' \
	    -e 's/^  REQ_CREDITS: 1;/  REQ_CREDITS: 2;/' -e 's/^  FILL_CREDITS: 1;/  FILL_CREDITS: 2;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

$(BUILD)/pipeline.m: $(HERE)/pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline-places3.m: $(HERE)/pipeline.m | $(BUILD)
	sed 's/^  PLACES: 2;/  PLACES: 3;/' $< > $@
	! cmp -s $< $@

$(BUILD)/pipeline-places3-candidates5.m: $(BUILD)/pipeline-places3.m
	sed 's/^  CANDIDATES: 4;/  CANDIDATES: 5;/' $< > $@
	! cmp -s $< $@

# verifier
$(BUILD)/%.verifier: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/$*.c $<
	$(CC) -O2 -mcx16 -o $@ $(BUILD)/$*.c -lpthread

# a run passes only if the verifier ends in time and reports no error
run-%: $(BUILD)/%.verifier
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log); \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "FAIL $*: exit $$rc after $$seconds s, see $(BUILD)/$*.log"; \
	  grep -E 'failed|error|not hit' $(BUILD)/$*.log | grep -v 'error trace' | head -5; \
	  exit 1; \
	fi; \
	echo "PASS $*: $$states, $$seconds s"

# each bad rule must be caught with its own message
MUTANTS := lane-compare select-compare no-straight-replay straight-replay-f2-only \
           issue-during-f2 replay-room link-credit-in-init link-l1-keeps-requests link-late-message

lane-compare.base := pipeline.m
lane-compare.edit := s/if !found \& m < l \& result\[m\]\.valid/if false \& m < l \& result[m].valid/
lane-compare.expect := invariant "one miss entry a line" failed

select-compare.base := pipeline.m
select-compare.edit := s/if !found \& select\[m\]\.valid \& select\[m\]\.outcome = ALLOCATE/if false \& select[m].valid/
select-compare.expect := invariant "one miss entry a line" failed

no-straight-replay.base := pipeline.m
no-straight-replay.edit := s/if !found \& fill\.valid \& fill\.line = line then/if false then/
no-straight-replay.expect := parked on a miss entry that no longer holds the line

straight-replay-f2-only.base := pipeline.m
straight-replay-f2-only.edit := s/if !found \& fill\.valid \& fill\.line = line then/if !found \& fill.valid \& fill.row_read \& fill.line = line then/
straight-replay-f2-only.expect := parked on a miss entry that no longer holds the line

issue-during-f2.base := pipeline.m
issue-during-f2.edit := s/fill_cycle := fill\.valid;/fill_cycle := fill.valid \& !fill.row_read;/
issue-during-f2.expect := hit returned another line

replay-room.base := pipeline.m
replay-room.edit := s/room >= new_in_flight + new_issued + 1/room >= new_in_flight + 1/
replay-room.expect := replay queue overflow

link-credit-in-init.base := link.m
link-credit-in-init.edit := /rule "L1 request credit arrives"/,/endif/ s/if phase = RUN then/if true then/
link-credit-in-init.expect := request credit above its count

link-l1-keeps-requests.base := link.m
link-l1-keeps-requests.edit := s/^  L1_KEEPS_REQUESTS: 0;/  L1_KEEPS_REQUESTS: 1;/
link-l1-keeps-requests.expect := invariant "L1 fill credits conserved" failed

link-late-message.base := link.m
link-late-message.edit := s/phase = INIT \& !l1_fill\.valid \& l1_req_credit = 0/phase = INIT/
link-late-message.expect := invariant "request credits conserved" failed

model-mutants: $(addprefix mutant-,$(MUTANTS))

mutant-%: | $(BUILD)
	@sed '$($*.edit)' $(HERE)/$($*.base) > $(BUILD)/mutant-$*.m
	@! cmp -s $(HERE)/$($*.base) $(BUILD)/mutant-$*.m || { echo "FAIL mutant $*: edit matched nothing"; exit 1; }
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/mutant-$*.c $(BUILD)/mutant-$*.m
	@$(CC) -O2 -mcx16 -o $(BUILD)/mutant-$*.verifier $(BUILD)/mutant-$*.c -lpthread
	@timeout $(LIMIT) $(BUILD)/mutant-$*.verifier > $(BUILD)/mutant-$*.log 2>&1; rc=$$?; \
	if [ $$rc -eq 1 ] && grep -qF '$($*.expect)' $(BUILD)/mutant-$*.log; then \
	  echo "CAUGHT $*: $($*.expect)"; \
	else \
	  echo "FAIL mutant $*: exit $$rc, expected '$($*.expect)', see $(BUILD)/mutant-$*.log"; exit 1; \
	fi

# Protocol models

MODEL_DIR := build/model
MODEL_THREADS := 4
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off

# The count model checks counts, banks and views as written. Its load
# settings leave those out and take many requests of one pixel and bin.
COUNT_LOAD := s/^  VIEWS: true;/  VIEWS: false;/; s/^  PIXELS: 2;/  PIXELS: 1;/

# Stepping B: the overflow store, with late entries leaving their queue at
# margin 0 and the pick offered the first entry behind them. Its load runs
# keep the real cycle numbers and reduce the lateness, and its cut runs take
# views of any length with one cut.
COUNT_B := s/^  STEPPING_B: false;/  STEPPING_B: true;/
COUNT_B_LOAD := $(COUNT_B); $(COUNT_LOAD)
COUNT_B_URGENT := s/^  OWN_LANE: true;/  OWN_LANE: false;/; s/^  BORDER_LANE: true;/  BORDER_LANE: false;/
COUNT_B_CUT := $(COUNT_B); s/^  PIXELS: 2;/  PIXELS: 1;/; s/^  LATENESS: WINDOW - 1;/  LATENESS: 4;/; s/^  STORE_DEPTH: 16;/  STORE_DEPTH: 2;/; s/^  FREE_CUTS: false;/  FREE_CUTS: true;/; s/^  MAX_CUTS: 2;/  MAX_CUTS: 1;/; s/^  MAX_RESTARTS: 1;/  MAX_RESTARTS: 0;/; s/^  DRAIN_LAG: 48;/  DRAIN_LAG: 43;/

# Each run is a sed edit of one model and the error it must report. A run
# without an error must pass.
MODEL_CHECKS := border count count_loss count_lateness_3 count_discard_loss \
	count_b_load count_b_urgent_7 count_b_cut count_b_cut_lane

# Reachability: the store's peak and backlog must be reached, and the
# higher peak of the margin 1 rule
MODEL_REACH := count_b_peak count_b_urgent_7_peak count_b_urgent_7_backlog \
	count_b_margin_1_peak

# Open findings: these fail on the design as built, or on the store's rule
# as first planned for stepping B
MODEL_MISSES := count_load count_b_leave_late

# Candidate fixes, each with the result the specification quotes
MODEL_FIXES := count_dual_issue count_margin_2 count_discard_late

# Seeded bugs
MODEL_VARIANTS := \
	border_short_hold \
	count_no_forward \
	count_no_last_forward \
	count_short_queue \
	count_early_drain \
	count_short_bound \
	count_loss_short \
	count_discard_loss_short \
	count_b_short_store \
	count_b_urgent_7_short_store \
	count_b_new_view_first \
	count_b_free_on_take \
	count_b_early_drain \
	count_b_early_leave

border.source := border

count.source := count

count_loss.source := count
count_loss.edit := $(COUNT_LOAD); s/^  MAX_REQUESTS: 3;/  MAX_REQUESTS: 10;/; s/^  LOSS_LIMIT: -1;/  LOSS_LIMIT: 2;/

count_lateness_3.source := count
count_lateness_3.edit := $(COUNT_LOAD); s/^  LATENESS: WINDOW - 1;/  LATENESS: 3;/; s/^  MAX_REQUESTS: 3;/  MAX_REQUESTS: 10;/

count_discard_loss.source := count
count_discard_loss.edit := $(COUNT_LOAD); s/^  DISCARD_LATE: false;/  DISCARD_LATE: true;/; s/^  LATENESS: WINDOW - 1;/  LATENESS: 5;/; s/^  MAX_REQUESTS: 3;/  MAX_REQUESTS: 11;/; s/^  LOSS_LIMIT: -1;/  LOSS_LIMIT: 2;/

count_load.source := count
count_load.edit := $(COUNT_LOAD); s/^  MAX_REQUESTS: 3;/  MAX_REQUESTS: 9;/
count_load.expect := count request dropped, late at the head register

count_dual_issue.source := count
count_dual_issue.edit := s/^  VIEWS: true;/  VIEWS: false;/; s/^  DUAL_ISSUE: false;/  DUAL_ISSUE: true;/; s/^  MACROS: 1;/  MACROS: 2;/; s/^  URGENT_CODES: PIXELS \* BINS;/  URGENT_CODES: 1;/; s/^  BORDER_LANE: true;/  BORDER_LANE: false;/; s/^  MAX_REQUESTS: 3;/  MAX_REQUESTS: 9;/
count_dual_issue.expect := count request dropped, late at the head register

count_margin_2.source := count
count_margin_2.edit := $(COUNT_LOAD); s/^  MARGIN: 0;/  MARGIN: 2;/; s/^  BORDER_LANE: true;/  BORDER_LANE: false;/; s/^  MAX_REQUESTS: 3;/  MAX_REQUESTS: 12;/
count_margin_2.expect := count request dropped, late at the head register

count_discard_late.source := count
count_discard_late.edit := $(COUNT_LOAD); s/^  DISCARD_LATE: false;/  DISCARD_LATE: true;/; s/^  MAX_REQUESTS: 3;/  MAX_REQUESTS: 9;/
count_discard_late.expect := count request dropped, late in its queue

count_b_load.source := count
count_b_load.edit := $(COUNT_B_LOAD); s/^  LATENESS: WINDOW - 1;/  LATENESS: 4;/; s/^  STORE_DEPTH: 16;/  STORE_DEPTH: 2;/; s/^  MAX_REQUESTS: 3;/  MAX_REQUESTS: 12;/

count_b_urgent_7.source := count
count_b_urgent_7.edit := $(COUNT_B_LOAD); $(COUNT_B_URGENT); s/^  LATENESS: WINDOW - 1;/  LATENESS: 7;/; s/^  URGENT_DEPTH: 8;/  URGENT_DEPTH: 16;/; s/^  STORE_DEPTH: 16;/  STORE_DEPTH: 6;/; s/^  MAX_REQUESTS: 3;/  MAX_REQUESTS: 20;/

count_b_cut.source := count
count_b_cut.edit := $(COUNT_B_CUT); $(COUNT_B_URGENT); s/^  MAX_REQUESTS: 3;/  MAX_REQUESTS: 9;/; s/^  SATURATE: 3;/  SATURATE: 9;/

count_b_cut_lane.source := count
count_b_cut_lane.edit := $(COUNT_B_CUT); s/^  BORDER_LANE: true;/  BORDER_LANE: false;/; s/^  MAX_REQUESTS: 3;/  MAX_REQUESTS: 7;/; s/^  SATURATE: 3;/  SATURATE: 7;/

count_b_peak.source := count
count_b_peak.edit := $(count_b_load.edit); s/^  PEAK_LIMIT: 0;/  PEAK_LIMIT: 2;/
count_b_peak.expect := the store stays below its occupancy limit

count_b_urgent_7_peak.source := count
count_b_urgent_7_peak.edit := $(count_b_urgent_7.edit); s/^  PEAK_LIMIT: 0;/  PEAK_LIMIT: 6;/
count_b_urgent_7_peak.expect := the store stays below its occupancy limit

count_b_urgent_7_backlog.source := count
count_b_urgent_7_backlog.edit := $(count_b_urgent_7.edit); s/^  BACKLOG_LIMIT: 0;/  BACKLOG_LIMIT: 3;/
count_b_urgent_7_backlog.expect := the store backlog stays below its limit

# The rule judged before the one built: leave at margin 1, offer the head
count_b_margin_1_peak.source := count
count_b_margin_1_peak.edit := $(count_b_urgent_7.edit); s/^  LEAVE_MARGIN: 0;/  LEAVE_MARGIN: 1;/; s/^  OFFER_BEHIND: true;/  OFFER_BEHIND: false;/; s/^  STORE_DEPTH: 6;/  STORE_DEPTH: 7;/; s/^  PEAK_LIMIT: 0;/  PEAK_LIMIT: 7;/
count_b_margin_1_peak.expect := the store stays below its occupancy limit

count_b_leave_late.source := count
count_b_leave_late.edit := $(COUNT_B_LOAD); $(COUNT_B_URGENT); s/^  OFFER_BEHIND: true;/  OFFER_BEHIND: false;/; s/^  LATENESS: WINDOW - 1;/  LATENESS: 4;/; s/^  MAX_REQUESTS: 3;/  MAX_REQUESTS: 22;/
count_b_leave_late.expect := count request dropped, its queue was full

count_b_short_store.source := count
count_b_short_store.edit := $(count_b_load.edit); s/^  STORE_DEPTH: 2;/  STORE_DEPTH: 1;/
count_b_short_store.expect := count request dropped, the store was full

count_b_urgent_7_short_store.source := count
count_b_urgent_7_short_store.edit := $(count_b_urgent_7.edit); s/^  STORE_DEPTH: 6;/  STORE_DEPTH: 5;/
count_b_urgent_7_short_store.expect := count request dropped, the store was full

count_b_new_view_first.source := count
count_b_new_view_first.edit := $(count_b_cut_lane.edit); s/^  OLD_VIEW_FIRST: true;/  OLD_VIEW_FIRST: false;/
count_b_new_view_first.expect := count increment dropped, still in the store when its bank began to drain

count_b_free_on_take.source := count
count_b_free_on_take.edit := $(count_b_load.edit); s/^  FREE_ON_WRITE: true;/  FREE_ON_WRITE: false;/
count_b_free_on_take.expect := STORE_PEAK covers every late increment not yet in its bank word

count_b_early_drain.source := count
count_b_early_drain.edit := $(count_b_cut.edit); s/^  DRAIN_LAG: 43;/  DRAIN_LAG: 42;/
count_b_early_drain.expect := count increment dropped, still in the store when its bank began to drain

count_b_early_leave.source := count
count_b_early_leave.edit := $(count_b_load.edit); s/^  LEAVE_MARGIN: 0;/  LEAVE_MARGIN: 5;/; s/^  STORE_DEPTH: 2;/  STORE_DEPTH: 12;/; s/^  MAX_REQUESTS: 12;/  MAX_REQUESTS: 7;/
count_b_early_leave.expect := a third entry of one queue is due

border_short_hold.source := border
border_short_hold.edit := s/^  SHORT_HOLD: 0;/  SHORT_HOLD: 1;/
border_short_hold.expect := entry resolved before its decision

count_no_forward.source := count
count_no_forward.edit := s/^  FORWARD_WRITE: true;/  FORWARD_WRITE: false;/
count_no_forward.expect := drained count differs from the increments of its view

count_no_last_forward.source := count
count_no_last_forward.edit := s/^  FORWARD_LAST: true;/  FORWARD_LAST: false;/
count_no_last_forward.expect := drained count differs from the increments of its view

count_short_queue.source := count
count_short_queue.edit := s/^  URGENT_DEPTH: 8;/  URGENT_DEPTH: 2;/
count_short_queue.expect := count request dropped, its queue was full

count_early_drain.source := count
count_early_drain.edit := s/^  DRAIN_LAG: 48;/  DRAIN_LAG: 38;/
count_early_drain.expect := count write refused, its bank began to drain

count_short_bound.source := count
count_short_bound.edit := s/^  LAST_POP: 30;/  LAST_POP: 27;/
count_short_bound.expect := count request dropped, late at the head register

count_loss_short.source := count
count_loss_short.edit := $(count_loss.edit); s/^  LOSS_LIMIT: 2;/  LOSS_LIMIT: 1;/
count_loss_short.expect := a burst loses no more than the limit

count_discard_loss_short.source := count
count_discard_loss_short.edit := $(count_discard_loss.edit); s/^  LOSS_LIMIT: 2;/  LOSS_LIMIT: 1;/
count_discard_loss_short.expect := a burst loses no more than the limit

MODEL_RUNS := $(MODEL_CHECKS) $(MODEL_REACH) $(MODEL_MISSES) $(MODEL_FIXES) $(MODEL_VARIANTS)

.PHONY: model model-check model-reach model-misses model-fixes model-variants $(addprefix model-run-,$(MODEL_RUNS))

model: model-check model-reach model-misses model-fixes model-variants
	@echo "model: every check passes, every peak is reached, every variant fails as expected, and the listed misses remain: $(MODEL_MISSES)"

model-check: $(addprefix model-run-,$(MODEL_CHECKS))
model-reach: $(addprefix model-run-,$(MODEL_REACH))
model-misses: $(addprefix model-run-,$(MODEL_MISSES))
model-fixes: $(addprefix model-run-,$(MODEL_FIXES))
model-variants: $(addprefix model-run-,$(MODEL_VARIANTS))

MODEL_NEED_RUMUR := command -v rumur >/dev/null || { echo "model: rumur not found, install the rumur package"; exit 1; }

# Build one run from its edit, check it, and compare the result with the
# error it must report
$(addprefix model-run-,$(MODEL_RUNS)): model-run-%:
	@$(MODEL_NEED_RUMUR)
	@mkdir -p $(MODEL_DIR)
	@sed -e '$($*.edit)' model/$($*.source).m > $(MODEL_DIR)/$*.m
	@if [ -n '$($*.edit)' ] && cmp -s model/$($*.source).m $(MODEL_DIR)/$*.m; then \
		echo "model: $* edit matched nothing"; exit 1; \
	fi
	@rumur $(RUMUR_FLAGS) --quiet --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	@cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "model: checking $*"
	@start=$$(date +%s); \
	$(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	echo "model: $* took $$(( $$(date +%s) - start )) s, $$(grep -oE '[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log | tail -1)"; \
	expect='$($*.expect)'; \
	if [ -z "$$expect" ]; then \
		if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
			echo "model: $* FAILED, see $(MODEL_DIR)/$*.log"; exit 1; \
		fi; \
	elif [ $$status -eq 0 ]; then \
		echo "model: $* passed but must report: $$expect"; exit 1; \
	elif ! grep -qF "$$expect" $(MODEL_DIR)/$*.log; then \
		echo "model: $* failed for another reason, see $(MODEL_DIR)/$*.log"; exit 1; \
	else \
		echo "model: $* reports as expected: $$expect"; \
	fi

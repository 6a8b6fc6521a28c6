# Protocol models

MODEL_DIR := build/model
MODEL_THREADS := 4
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off

# Each variant is a sed edit of one model and the error it must report.
MODEL_VARIANTS := \
	border_short_hold \
	count_no_forward \
	count_short_queue \
	count_early_drain \
	count_short_bound

border_short_hold.source := border
border_short_hold.edit := s/^  SHORT_HOLD: 0;/  SHORT_HOLD: 1;/
border_short_hold.expect := entry resolved before its decision

count_no_forward.source := count
count_no_forward.edit := s/^  FORWARD: true;/  FORWARD: false;/
count_no_forward.expect := drained count differs from the increments of its view

count_short_queue.source := count
count_short_queue.edit := s/^  QUEUE_DEPTH: 4;/  QUEUE_DEPTH: 3;/
count_short_queue.expect := count queue overflow

count_early_drain.source := count
count_early_drain.edit := s/^  DRAIN_LAG: BOUND;/  DRAIN_LAG: 3;/
count_early_drain.expect := count written after its bank began to drain

count_short_bound.source := count
count_short_bound.edit := s/^  BOUND: AGE_RING + 4 + 2;/  BOUND: AGE_RING + 2 + 2;/
count_short_bound.expect := no request dropped at the stated load

.PHONY: model model-check model-variants

model: model-check model-variants
	@echo "model: both models pass and every variant fails as expected"

MODEL_NEED_RUMUR := command -v rumur >/dev/null || { echo "model: rumur not found, install the rumur package"; exit 1; }

$(MODEL_DIR)/%: model/%.m
	@$(MODEL_NEED_RUMUR)
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

model-check: $(MODEL_DIR)/border $(MODEL_DIR)/count
	@for name in border count; do \
		echo "model: checking $$name"; \
		start=$$(date +%s); \
		$(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
		status=$$?; \
		grep -E 'states, .* rules fired' $(MODEL_DIR)/$$name.log; \
		echo "model: $$name took $$(( $$(date +%s) - start )) s"; \
		if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
			echo "model: $$name FAILED, see $(MODEL_DIR)/$$name.log"; \
			exit 1; \
		fi; \
	done

model-variants:
	@$(MODEL_NEED_RUMUR)
	@mkdir -p $(MODEL_DIR)
	@$(foreach v,$(MODEL_VARIANTS), \
		echo "model: variant $(v) must report: $($(v).expect)"; \
		sed -e '$($(v).edit)' model/$($(v).source).m > $(MODEL_DIR)/$(v).m; \
		if cmp -s model/$($(v).source).m $(MODEL_DIR)/$(v).m; then \
			echo "model: variant $(v) edit matched nothing"; exit 1; \
		fi; \
		rumur $(RUMUR_FLAGS) --quiet --output $(MODEL_DIR)/$(v).c $(MODEL_DIR)/$(v).m || exit 1; \
		cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$(v) $(MODEL_DIR)/$(v).c -lpthread || exit 1; \
		if $(MODEL_DIR)/$(v) > $(MODEL_DIR)/$(v).log 2>&1; then \
			echo "model: variant $(v) passed but must fail"; exit 1; \
		fi; \
		if ! grep -qF '$($(v).expect)' $(MODEL_DIR)/$(v).log; then \
			echo "model: variant $(v) failed for another reason, see $(MODEL_DIR)/$(v).log"; exit 1; \
		fi; \
	)
	@echo "model: every variant gives its counterexample"

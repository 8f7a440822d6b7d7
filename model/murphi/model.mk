# ============================================================================
# model.mk : Murphi checks of the slot life cycle and replay
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_OUT     := build/model
MODEL_NAMES   := slot_protocol replay_cycle
MODEL_THREADS := 4
MODEL_LIMIT   := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model model-bad model-tool

model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.log) model-bad

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)

# A run passes only with exit status 0 inside the time limit and the
# verifier's own "No error found" line.
$(MODEL_OUT)/%.log: $(MODEL_DIR)/%.m | model-tool
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.out 2>&1; status=$$?; \
	echo "$* : exit $$status after $$(( $$(date +%s) - start )) s" >> $(MODEL_OUT)/$*.out; \
	grep -A2 "error trace for\|states, " $(MODEL_OUT)/$*.out | grep -v "^--" ; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* reported an error"; exit 1; fi; \
	grep -q "No error found" $(MODEL_OUT)/$*.out || { echo "model: $* result not found"; exit 1; }
	@mv $(MODEL_OUT)/$*.out $@

# The early drain case must be caught, or the checks have lost their teeth.
model-bad: tests/cases/murphi_early_drain.sed $(MODEL_DIR)/replay_cycle.m | model-tool
	sed -f tests/cases/murphi_early_drain.sed $(MODEL_DIR)/replay_cycle.m > $(MODEL_OUT)/early_drain.m
	@if cmp -s $(MODEL_DIR)/replay_cycle.m $(MODEL_OUT)/early_drain.m; then echo "model-bad: case did not apply"; exit 1; fi
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_OUT)/early_drain.c $(MODEL_OUT)/early_drain.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/early_drain $(MODEL_OUT)/early_drain.c -lpthread
	@if timeout $(MODEL_LIMIT) $(MODEL_OUT)/early_drain > $(MODEL_OUT)/early_drain.out 2>&1; then \
	  echo "model-bad: early drain case passed"; exit 1; fi
	@grep -q -e 'block start on a slot the port still owes' -e 'invariant "owed slots are not rewritten" failed' \
	  $(MODEL_OUT)/early_drain.out || \
	  { echo "model-bad: early drain case failed for another reason"; exit 1; }
	@echo "model-bad: early drain case caught as expected"

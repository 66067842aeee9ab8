RUMUR ?= rumur
CC ?= cc
BUILD ?= ../../build/murphi
THREADS ?= 4
LIMIT ?= 300

MODELS = arrival tracker_pipeline

# each earlier rule must still give its counterexample: model, constant, expected error
REPLAYS = \
  arrival:EPOCH_ORDER:tracker_slot_finished_messages_out_of_order \
  arrival:SEQ_ORDER:deadlock \
  arrival:PAUSE_PASSED:deadlock \
  tracker_pipeline:RECOMPARE_ON_CHANGE:arrival_acted_on_a_stale_comparison

.PHONY: all models replays clean
.SECONDARY:

all: models replays

models: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a run passes only when it ends in time and reports no error
$(BUILD)/%.log: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $@.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "$* exit $$status, $$((end - start)) s wall" > $@.summary; \
	grep -E "No error found|states, .* rules fired" $@.run >> $@.summary; \
	cat $@.summary; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  echo "$*: FAILED (see $@.run)"; exit 1; \
	fi; \
	mv $@.run $@

replays: | $(BUILD)
	@for replay in $(REPLAYS); do \
	  model=$${replay%%:*}; rest=$${replay#*:}; constant=$${rest%%:*}; \
	  expect=$$(echo $${rest#*:} | tr _ ' '); \
	  name=$(BUILD)/$${model}_$$constant; \
	  sed "s/^  $$constant: true;/  $$constant: false;/" $$model.m > $$name.m; \
	  grep -q "^  $$constant: false;" $$name.m || { echo "$$constant: not found in $$model.m"; exit 1; }; \
	  $(RUMUR) --threads 1 --deadlock-detection stuck --output $$name.c $$name.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $$name.bin $$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$name.bin > $$name.log 2>&1; \
	  if grep -q "$$expect" $$name.log; then \
	    echo "$$model with $$constant false: counterexample found ($$expect)"; \
	  else \
	    echo "$$model with $$constant false: FAILED, no '$$expect' (see $$name.log)"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)

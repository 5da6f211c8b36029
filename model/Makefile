# Murphi models of the tracker's protocol and slot table pipeline

BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 2
TIME_LIMIT := 300

MODELS := aft_protocol aft_slot_pipeline

.PHONY: model model-faults model-clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

# A run passes only on the checker's own verdict, within the time limit.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep -A 3 "State Space Explored" $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD):
	mkdir -p $@

# Each line of faults.txt is a one-line edit that must make its model fail.
model-faults: faults.txt | $(BUILD)
	@while read -r model name edit; do \
	  sed "$$edit" $$model.m > $(BUILD)/$$model.$$name.m; \
	  if cmp -s $$model.m $(BUILD)/$$model.$$name.m; then echo "$$name: edit did not apply"; exit 1; fi; \
	  $(RUMUR) --threads $(THREADS) --deadlock-detection stuck --counterexample-trace off \
	    --output $(BUILD)/$$model.$$name.c $(BUILD)/$$model.$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$model.$$name $(BUILD)/$$model.$$name.c -lpthread || exit 1; \
	  if timeout $(TIME_LIMIT) $(BUILD)/$$model.$$name > $(BUILD)/$$model.$$name.log 2>&1; then \
	    echo "$$name: not detected"; exit 1; fi; \
	  grep -q -E "failed|deadlock" $(BUILD)/$$model.$$name.log || { echo "$$name: no verdict"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -E 'failed|deadlock' $(BUILD)/$$model.$$name.log | sed 's/^[[:space:]]*//')"; \
	done < faults.txt

model-clean:
	rm -rf $(BUILD)

# Murphi models of the lookup ordering

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_DIR := build/model
MODEL_SRC := model/murphi

# Normal runs must pass; each fault run sets FAULT and must fail
MODEL_RUNS := partition partition_depth2 system
MODEL_FAULTS := partition:1 partition:2 partition:3 system:1 system:2 system:3 system:4

# The partition model has its own drain check; the message model uses rumur's
MODEL_DEADLOCK_partition := off
MODEL_DEADLOCK_partition_depth2 := off
MODEL_DEADLOCK_system := stuttering

.PHONY: model model-faults model-force
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).pass) model-faults

$(MODEL_DIR)/%.m: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# Shallow bank queues are the only way that a hold meets a new group at three reorder-buffer slots
$(MODEL_DIR)/partition_depth2.m: $(MODEL_SRC)/partition.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  BANK_QUEUE_DEPTH: 3;/  BANK_QUEUE_DEPTH: 2;/' -e 's/^  CACHE_ENTRIES: 2;/  CACHE_ENTRIES: 1;/' \
	    -e 's/^  TABLE_WRITES: true;/  TABLE_WRITES: false;/' -e 's/^  FIRST_TABLE: 0;/  FIRST_TABLE: 1;/' $< > $@
	test $$(grep -c -e '^  BANK_QUEUE_DEPTH: 2;' -e '^  CACHE_ENTRIES: 1;' -e '^  TABLE_WRITES: false;' \
	    -e '^  FIRST_TABLE: 1;' $@) -eq 4

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run one model; a time-out, an error or a missed cover fails
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin model-force
	@echo "model $*: checking"
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	  grep -v 'explored in' $(MODEL_DIR)/$*.log | grep -A2 'State Space Explored' | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    echo "model $*: FAIL (exit $$status, see $(MODEL_DIR)/$*.log)"; exit 1; fi
	@echo "model $*: pass"
	@touch $@

# Show that each check can fail
model-faults: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).pass)
	@for fault in $(MODEL_FAULTS); do \
	  run=$${fault%%:*}; number=$${fault##*:}; name=$$run.fault$$number; \
	  echo "model $$name: checking that it fails"; \
	  sed "s/^  FAULT: 0;/  FAULT: $$number;/" $(MODEL_SRC)/$$run.m > $(MODEL_DIR)/$$name.m || exit 1; \
	  grep -q "^  FAULT: $$number;" $(MODEL_DIR)/$$name.m || { echo "model $$name: FAULT not set"; exit 1; }; \
	  deadlock=$$([ $$run = system ] && echo $(MODEL_DEADLOCK_system) || echo $(MODEL_DEADLOCK_partition)); \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $$deadlock \
	    --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name.bin $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) ./$(MODEL_DIR)/$$name.bin > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error trace for' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: fails as it should: $$(grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $$name: FAIL, the fault was not found (exit $$status)"; exit 1; \
	  fi; \
	done

model-force:

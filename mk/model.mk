# Murphi models of the lookup ordering

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_DIR := build/model
MODEL_SRC := model/murphi

# Normal runs must pass; each fault run sets FAULT in its run's model and must fail
MODEL_RUNS := partition partition_input system system_output
MODEL_FAULTS := partition:1 partition:2 partition:3 partition:6 partition_input:4 partition_input:5 \
                system:1 system:2 system:3 system:4 system_output:5 system_output:6

# The partition model has its own drain check; the message model uses rumur's
MODEL_DEADLOCK_partition := off
MODEL_DEADLOCK_partition_input := off
MODEL_DEADLOCK_system := stuttering
MODEL_DEADLOCK_system_output := stuttering

.PHONY: model model-faults model-force
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).pass) model-faults

$(MODEL_DIR)/%.m: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# Four reorder-buffer slots are the least at which a hold meets a group in P0, so the spare entry is used
$(MODEL_DIR)/partition_input.m: $(MODEL_SRC)/partition.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  ROB_GROUPS: 3;/  ROB_GROUPS: 4;/' -e 's/^  BANK_QUEUE_DEPTH: 4;/  BANK_QUEUE_DEPTH: 2;/' \
	    -e 's/^  KEYS: 3;/  KEYS: 2;/' -e 's/^  KEY_SETS: 9;/  KEY_SETS: 4;/' $< > $@
	test $$(grep -c -e '^  ROB_GROUPS: 4;' -e '^  BANK_QUEUE_DEPTH: 2;' -e '^  KEYS: 2;' -e '^  KEY_SETS: 4;' $@) -eq 4

# Output stalls fit in five minutes only with one key, which walks two hops and is sensitive
$(MODEL_DIR)/system_output.m: $(MODEL_SRC)/system.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  OUTPUT_STALLS: false;/  OUTPUT_STALLS: true;/' -e 's/^  FIRST_KEY: 1;/  FIRST_KEY: 2;/' \
	    -e 's/^  KEY_CHOICES: 2;/  KEY_CHOICES: 1;/' -e 's/^  KEY_SETS: 4;/  KEY_SETS: 1;/' $< > $@
	test $$(grep -c -e '^  OUTPUT_STALLS: true;' -e '^  FIRST_KEY: 2;' -e '^  KEY_CHOICES: 1;' -e '^  KEY_SETS: 1;' $@) -eq 4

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

# Show that each check can fail; the fault builds are compiled side by side
MODEL_FAULT_NAMES := $(subst :,.fault,$(MODEL_FAULTS))

model-faults: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).pass)
	@for fault in $(MODEL_FAULTS); do \
	  run=$${fault%%:*}; number=$${fault##*:}; name=$$run.fault$$number; \
	  sed "s/^  FAULT: 0;/  FAULT: $$number;/" $(MODEL_DIR)/$$run.m > $(MODEL_DIR)/$$name.m || exit 1; \
	  grep -q "^  FAULT: $$number;" $(MODEL_DIR)/$$name.m || { echo "model $$name: FAULT not set"; exit 1; }; \
	  case $$run in system*) deadlock=$(MODEL_DEADLOCK_system);; *) deadlock=$(MODEL_DEADLOCK_partition);; esac; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $$deadlock \
	    --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	done
	@echo "model faults: compiling $(words $(MODEL_FAULT_NAMES)) builds"
	@printf '%s\n' $(MODEL_FAULT_NAMES) | xargs -P $(MODEL_THREADS) -I{} \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/{}.bin $(MODEL_DIR)/{}.c -lpthread
	@for name in $(MODEL_FAULT_NAMES); do \
	  echo "model $$name: checking that it fails"; \
	  timeout $(MODEL_TIMEOUT) ./$(MODEL_DIR)/$$name.bin > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error trace for' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: fails as it should: $$(grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $$name: FAIL, the fault was not found (exit $$status)"; exit 1; \
	  fi; \
	done

model-force:

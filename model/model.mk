MODEL_DIR := $(CURDIR)/build/model
MODELS := chan_protocol slot_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

RUMUR := rumur
RUMUR_FLAGS := --deadlock-detection off --threads $(MODEL_THREADS)
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-mutants model-tools
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS)))

model-tools:
	apt-get install -y rumur

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found: run make model-tools"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# a run passes only when the verifier ends in time and says so
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  grep -A3 '^State Space Explored' $(MODEL_DIR)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    echo "$*: FAIL (exit $$status), see $(MODEL_DIR)/$*.log"; exit 1; \
	  fi
	@echo "$*: PASS"
	@touch $@

# each model with one deliberate fault must report an error
MUTANT_DIR := $(MODEL_DIR)/mutants

model-mutants: | $(MODEL_DIR)
	mkdir -p $(MUTANT_DIR)
	sed 's/(tag\[t\].state = Wait0 | tag\[t\].state = Wait1)$$/(tag[t].state = Wait0 | tag[t].state = Wait1 | tag[t].state = Orphan)/' \
	  model/chan_protocol.m > $(MUTANT_DIR)/orphan_timeout.m
	sed 's/ & next != stage2 then/ then/' model/slot_pipeline.m > $(MUTANT_DIR)/unmasked_picker.m
	@for mutant in orphan_timeout unmasked_picker; do \
	  cmp -s $(MUTANT_DIR)/$$mutant.m model/chan_protocol.m && { echo "$$mutant: sed changed nothing"; exit 1; }; \
	  cmp -s $(MUTANT_DIR)/$$mutant.m model/slot_pipeline.m && { echo "$$mutant: sed changed nothing"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(MUTANT_DIR)/$$mutant.c $(MUTANT_DIR)/$$mutant.m || exit 1; \
	  $(MODEL_CC) -o $(MUTANT_DIR)/$$mutant $(MUTANT_DIR)/$$mutant.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $(MUTANT_DIR)/$$mutant > $(MUTANT_DIR)/$$mutant.log 2>&1; \
	  if grep -Eq 'Assertion failed|invariant .* failed|liveness property .* violated' $(MUTANT_DIR)/$$mutant.log; then \
	    echo "$$mutant: error found, as it must be"; \
	    grep -E 'Assertion failed|invariant .* failed|liveness property .* violated' $(MUTANT_DIR)/$$mutant.log; \
	  else \
	    echo "$$mutant: FAIL, the model found no error"; exit 1; \
	  fi; \
	done

# Murphi models of the release protocol and the slice pipeline

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

# The release model runs at two sizes. The file's own size has one queue and
# traffic on both slices. The second has two queues, traffic on slice 0 only
# and at most one overdue event in a run.
RELEASE_QUEUES_SIZE := -e 's/^  QUEUES : 1;/  QUEUES : 2;/' \
                       -e 's/^  DEPTH : 4;/  DEPTH : 3;/' \
                       -e 's/^  SENDERS : 2;/  SENDERS : 1;/' \
                       -e 's/^  OVERDUE_LIMIT : 0;/  OVERDUE_LIMIT : 1;/'

MODELS := release release_queues pipeline

.PHONY: model model-tools $(addprefix model-,$(MODELS))
.SECONDARY: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).m $(MODEL_DIR)/$(m).c $(MODEL_DIR)/$(m).verifier)

model: $(addprefix model-,$(MODELS))
	@echo "== model: all models passed"

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/release.m: formal/release.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/release_queues.m: formal/release.m | $(MODEL_DIR)
	sed $(RELEASE_QUEUES_SIZE) $< > $@
	@grep -q '^  QUEUES : 2;' $@ && grep -q '^  OVERDUE_LIMIT : 1;' $@ || { echo "release_queues: size not set"; exit 1; }

$(MODEL_DIR)/pipeline.m: formal/pipeline.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-tools
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a verifier with its time limit; a time-out fails like an error
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.verifier
	@echo "== model: $* ($(MODEL_THREADS) threads, limit $(MODEL_TIMEOUT) s)"
	@set -o pipefail; timeout $(MODEL_TIMEOUT) $< 2>&1 | tee $(MODEL_DIR)/$*.log | grep -v '^	 thread'
	@grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "== model: $* FAILED"; exit 1; }
	@echo "== model: $* passed"

# Protocol models

BUILD_DIR ?= $(abspath ../build/model)
THREADS ?= 4
MODELS := egu_messages egu_bank_pipeline

.PHONY: model clean $(MODELS:%=check-%)
.SECONDARY:

model: $(MODELS:%=check-%)

# Run every verifier, keep its log and print its summary
$(MODELS:%=check-%): check-%: $(BUILD_DIR)/%
	@echo "model: checking $*"
	@start=$$(date +%s); \
	if $< > $(BUILD_DIR)/$*.log 2>&1; then \
	  end=$$(date +%s); \
	  echo "model: $* passed in $$((end - start)) s, $$(grep -o '[0-9]* states' $(BUILD_DIR)/$*.log | tail -n 1)"; \
	else \
	  tail -n 80 $(BUILD_DIR)/$*.log; \
	  echo "model: $* FAILED, log in $(BUILD_DIR)/$*.log"; \
	  exit 1; \
	fi

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $@ $< -lpthread

$(BUILD_DIR)/%.c: %.m | $(BUILD_DIR)
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install -y rumur)"; exit 1; }
	@echo "model: generating the verifier for $*"
	rumur --threads $(THREADS) --output $@ $<

$(BUILD_DIR):
	mkdir -p $@

clean:
	rm -rf $(BUILD_DIR)

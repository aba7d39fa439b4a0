MODEL_DIR := build/model
MODEL_THREADS := 4
MODELS := messages pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  if ! $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    sed -n '/error trace for the error/,/^$$/p' $(MODEL_DIR)/$$name.log; \
	    echo "model $$name failed, trace in $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_DIR)/$$name.log || { echo "model $$name gave no result"; exit 1; }; \
	  grep -A2 'State Space Explored' $(MODEL_DIR)/$$name.log | tail -n 1; \
	done

# rumur output must be built without -march=native
$(MODEL_DIR)/%: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

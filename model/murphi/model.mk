# Murphi models, checked with rumur

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := row_protocol bank_pipeline
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_RUMUR_FLAGS := --threads 2 --deadlock-detection off --pack-state off --colour off

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

# One verifier at a time, so make -j stays within two threads
$(MODEL_BUILD)/bank_pipeline.log: | $(MODEL_BUILD)/row_protocol.log

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found, install the apt package rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The log is kept only when the verifier exits clean, so a failed model runs again.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "checking $*"
	@if ./$< > $@.run 2>&1; then \
	  mv $@.run $@; \
	  grep -E 'No error found|states, .* rules fired' $@; \
	else \
	  grep -v '^[[:space:]]*thread [0-9]' $@.run | tail -60; \
	  echo "$* failed, full output in $@.run"; \
	  exit 1; \
	fi

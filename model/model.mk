# MODEL CHECKING

MODEL_DIR := build/model
MODEL_NAMES := messages pipeline
MODEL_BINARIES := $(MODEL_NAMES:%=$(MODEL_DIR)/%)
MODEL_RESULTS := $(MODEL_NAMES:%=$(MODEL_DIR)/%.result)

.PHONY: model
model: $(MODEL_RESULTS)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --threads 4 --output $@ $<

$(MODEL_BINARIES): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run past five minutes fails, as does any run whose summary lacks the pass line.
$(MODEL_RESULTS): $(MODEL_DIR)/%.result: $(MODEL_DIR)/%
	rm -f $@
	/usr/bin/time -f "%e s elapsed" -o $(MODEL_DIR)/$*.time timeout 300 ./$< > $(MODEL_DIR)/$*.out 2>&1
	grep -q "No error found" $(MODEL_DIR)/$*.out
	sed -n '/^Status:/,$$p' $(MODEL_DIR)/$*.out | grep -v '^[[:space:]]*$$' > $@
	cat $(MODEL_DIR)/$*.time >> $@
	cat $@

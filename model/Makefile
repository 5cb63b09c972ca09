BUILD := ../build/model
MODELS := checkpoint_protocol bank_pipeline
THREADS := 4
TIME_LIMIT := 300

RUMUR := rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16 -pthread

.PHONY: all bad tools clean $(MODELS)
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

all: $(MODELS)

tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "model: $(CC) not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }

$(BUILD)/%.c: %.m | tools
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# The verifier exits non-zero on an error; timeout exits 124 when the run is cut.
$(MODELS): %: $(BUILD)/% | tools
	@cd $(BUILD) && status=0; \
	timeout $(TIME_LIMIT) ./$@ > $@.log 2>&1 || status=$$?; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $@.log | tail -n 1); \
	seconds=$$(sed -n 's/.* rules fired in \([0-9][0-9]*\)s\./\1/p' $@.log | tail -n 1); \
	if [ $$status -eq 124 ]; then verdict="TIMEOUT after $(TIME_LIMIT) s"; \
	elif [ $$status -ne 0 ]; then verdict="ERROR (exit $$status)"; \
	elif grep -q '^[[:space:]]*No error found\.' $@.log && [ -n "$$states" ]; then verdict=PASS; \
	else verdict="FAIL (no result in log)"; status=1; fi; \
	echo "model $@: $${states:-?} states, $${seconds:-?} s, $$verdict"; \
	if [ $$status -ne 0 ]; then grep -m 3 -E 'failed|error' $@.log; echo "see $(BUILD)/$@.log"; exit 1; fi

# BAD CASE
# A read that may start on one free write-out entry while a link line waits
# for a credit must overwrite the buffer's tail entry.
BAD_EDIT := s/read_room := (link_held ? fifo_space_two : fifo_space);/read_room := fifo_space;/

$(BUILD)/bank_pipeline_bad.m: bank_pipeline.m
	@mkdir -p $(BUILD)
	sed '$(BAD_EDIT)' $< > $@
	@! cmp -s $< $@ || { echo "model: the bad-case edit did not apply"; rm -f $@; exit 1; }

$(BUILD)/bank_pipeline_bad.c: $(BUILD)/bank_pipeline_bad.m | tools
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $@ $<

bad: $(BUILD)/bank_pipeline_bad | tools
	@cd $(BUILD) && status=0; \
	timeout $(TIME_LIMIT) ./bank_pipeline_bad > bank_pipeline_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'Assertion failed: .*write-out tail entry overwritten' bank_pipeline_bad.log; then \
	  echo "model bank_pipeline_bad: fails on the overwritten tail entry, as it must"; \
	else \
	  echo "model bank_pipeline_bad: exit $$status without the expected failure"; \
	  grep -m 3 -E 'failed|error' bank_pipeline_bad.log; echo "see $(BUILD)/bank_pipeline_bad.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

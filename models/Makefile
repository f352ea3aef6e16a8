# ============================================================================
# Makefile   Murphi models of the line slot protocol
# ============================================================================

RUMUR   ?= rumur
CC      ?= gcc
THREADS ?= 2
BUILD   ?= $(CURDIR)/../build/model

MODELS := slot_messages slot_messages_even write_pipeline slot_rtl

# skid and ready settings one step below the ones checked
DEPTH      := $(shell sed -n 's/^  SKID_DEPTH: *\([0-9]*\);.*/\1/p' write_pipeline.m)
READY      := $(shell sed -n 's/^  READY_MAX: *\([0-9]*\);.*/\1/p' write_pipeline.m)
DEPTH_LESS := $(shell expr $(DEPTH) - 1)
READY_LESS := $(shell expr $(READY) - 1)

.PHONY: model margin frame-tags clean $(MODELS:%=run-%)
.SECONDARY:

model: $(MODELS:%=run-%) margin frame-tags

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/slot_messages.m: slot_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/write_pipeline.m: write_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/slot_rtl.m: slot_rtl.m | $(BUILD)
	cp $< $@

# an even crop height, where the frame wrap alternates the slots
$(BUILD)/slot_messages_even.m: slot_messages.m | $(BUILD)
	sed 's/^  LINES: *[0-9]*;/  LINES:      4;/' $< > $@

$(BUILD)/skid_short.m: write_pipeline.m | $(BUILD)
	sed 's/^  SKID_DEPTH: *[0-9]*;/  SKID_DEPTH: $(DEPTH_LESS);/' $< > $@

$(BUILD)/ready_low.m: write_pipeline.m | $(BUILD)
	sed -e 's/^  SKID_DEPTH: *[0-9]*;/  SKID_DEPTH: $(DEPTH_LESS);/' \
	    -e 's/^  READY_MAX: *[0-9]*;/  READY_MAX:  $(READY_LESS);/' $< > $@

# slot_rtl.m with tags of the line number alone, and at a lag of one frame
$(BUILD)/line_tags.m: slot_rtl.m | $(BUILD)
	sed 's/ & r.frame = read_frame;/;/' $< > $@

$(BUILD)/frame_lag.m: slot_rtl.m | $(BUILD)
	sed -e 's/^  MAX_LAG: *[0-9]*;/  MAX_LAG:    5;/' \
	    -e 's/^  lag < height + spare;/  lag = height + spare;/' $< > $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "== $*"
	@start=$$(date +%s); $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 'error trace for' $(BUILD)/$*.log | tail -1; \
	grep 'not hit' $(BUILD)/$*.log; \
	grep 'states,' $(BUILD)/$*.log; \
	echo "   $$((end - start)) s wall, log in $(BUILD)/$*.log"; \
	exit $$status

# Each setting one step smaller must fail with its own error, so the depth
# and threshold in write_pipeline.m are the smallest that hold.
margin: $(BUILD)/skid_short $(BUILD)/ready_low
	@echo "== write buffer of $(DEPTH_LESS) entries"
	@$(BUILD)/skid_short > $(BUILD)/skid_short.log 2>&1; \
	grep -q 'write buffer overflow' $(BUILD)/skid_short.log || \
	{ echo "   no overflow found"; exit 1; }; \
	echo "   overflows, as expected"
	@echo "== in_ready threshold of $(READY_LESS) words"
	@$(BUILD)/ready_low > $(BUILD)/ready_low.log 2>&1; \
	grep -q 'in_ready falls with no bank conflict' $(BUILD)/ready_low.log || \
	{ echo "   no false stall found"; exit 1; }; \
	echo "   stalls the input without a conflict, as expected"

# Without the frame parity, and at a lag of a whole frame, the panel must
# show a word of the next frame, so the check of the tags can fail.
frame-tags: $(BUILD)/line_tags $(BUILD)/frame_lag
	@echo "== slot_rtl with tags of the line number alone"
	@$(BUILD)/line_tags > $(BUILD)/line_tags.log 2>&1; \
	grep -q 'panel shows a word of another line' $(BUILD)/line_tags.log || \
	{ echo "   no word of another frame shown"; exit 1; }; \
	echo "   shows a word of the next frame, as expected"
	@echo "== slot_rtl at a lag of one input frame"
	@$(BUILD)/frame_lag > $(BUILD)/frame_lag.log 2>&1; \
	grep -q 'panel shows a word of another line' $(BUILD)/frame_lag.log || \
	{ echo "   no word of another frame shown"; exit 1; }; \
	echo "   shows a word of the next frame, as expected"

GENERATED := $(foreach m,$(MODELS) skid_short ready_low line_tags frame_lag,$(m) $(m).m $(m).c $(m).log)

clean:
	rm -f $(addprefix $(BUILD)/,$(GENERATED))

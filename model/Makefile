# murphi models; `make model` runs both
# with Debian's rumur; it fails if a checker reports an error or does not
# finish within five minutes.
RUMUR    ?= rumur
CC       ?= cc
THREADS  ?= 4
LIMIT    ?= 300
BUILD    ?= build
CFLAGS_M  = -O2 -mcx16

.PHONY: model messages pipeline mutants clean
model: messages pipeline

# messages: no state without a step unless drained (stuck); pipeline: one
# rule is a clock cycle and is always enabled, so deadlock is checked by its
# invariants instead.
messages: $(BUILD)/messages
	./run-checker $(LIMIT) $< $(BUILD)/messages.log
pipeline: $(BUILD)/pipeline
	./run-checker $(LIMIT) $< $(BUILD)/pipeline.log

$(BUILD)/messages.c: messages.m | $(BUILD)
	$(RUMUR) --colour off --threads $(THREADS) --deadlock-detection stuck --output $@ $<
$(BUILD)/pipeline.c: pipeline.m | $(BUILD)
	$(RUMUR) --colour off --threads $(THREADS) --deadlock-detection off --output $@ $<
$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS_M) -o $@ $< -lpthread

# each model with one rule taken out must fail: the message model without
# the DR3 release of stops not yet written, the pipeline model with the
# first-free index taken from the free map before the cycle's picks.
mutants: $(BUILD)/messages_nodr3 $(BUILD)/pipeline_ff
	! ./run-checker $(LIMIT) $(BUILD)/messages_nodr3 $(BUILD)/messages_nodr3.log
	! ./run-checker $(LIMIT) $(BUILD)/pipeline_ff $(BUILD)/pipeline_ff.log
$(BUILD)/pipeline_ff.m: pipeline.m | $(BUILD)
	sed 's/^  FF_AFTER_PICKS: true;/  FF_AFTER_PICKS: false;/' $< > $@
$(BUILD)/pipeline_ff.c: $(BUILD)/pipeline_ff.m
	$(RUMUR) --colour off --threads $(THREADS) --deadlock-detection off --output $@ $<
$(BUILD)/messages_nodr3.m: messages.m | $(BUILD)
	sed 's/^  DR3_FIX: true;/  DR3_FIX: false;/' $< > $@
$(BUILD)/messages_nodr3.c: $(BUILD)/messages_nodr3.m
	$(RUMUR) --colour off --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD):
	mkdir -p $@
clean:
	rm -rf $(BUILD)

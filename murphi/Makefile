BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 4
LIMIT := 300

.PHONY: model fault clean
.SECONDARY:

model: $(BUILD)/reassembly_messages.pass $(BUILD)/pipeline_rx.pass $(BUILD)/pipeline_tx.pass

$(BUILD):
	mkdir -p $@

# the pipeline model is checked one half at a time, because the product of both halves does not finish
$(BUILD)/pipeline_rx.m: reassembler_pipeline.m | $(BUILD)
	sed 's/^  CHECK_TX: true;/  CHECK_TX: false;/' $< > $@

$(BUILD)/pipeline_tx.m: reassembler_pipeline.m | $(BUILD)
	sed 's/^  CHECK_RX: true;/  CHECK_RX: false;/' $< > $@

$(BUILD)/reassembly_messages.m: reassembly_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/reassembly_messages.c: DEADLOCK := stuck
$(BUILD)/pipeline_%.c: DEADLOCK := off

$(BUILD)/%.c: $(BUILD)/%.m
	command -v $(RUMUR) >/dev/null || bash ../scripts/install_tools.sh rumur
	$(RUMUR) --deadlock-detection $(DEADLOCK) --threads $(THREADS) $< --output $@

$(BUILD)/%.exe: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.exe
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep "states, .* rules fired" $(BUILD)/$*.log
	touch $@

# planted faults, each must be reported by the checker
fault: $(BUILD)/fault_forward.fail $(BUILD)/fault_scanner.fail

$(BUILD)/fault_forward.m: $(BUILD)/pipeline_tx.m
	sed 's/^    if after_dequeue = 0 then$$/    if queue_count = 0 then/' $< > $@
	! cmp -s $< $@

$(BUILD)/fault_scanner.m: $(BUILD)/pipeline_rx.m
	sed '/^     & !(stage.valid & stage.context = scan)$$/d' $< > $@
	! cmp -s $< $@

$(BUILD)/fault_%.c: DEADLOCK := off

$(BUILD)/%.fail: $(BUILD)/%.exe
	! timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q "error(s) found" $(BUILD)/$*.log
	grep -A 2 "error trace for the error" $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)

# Murphi models of the write protocol and the commit pick

MODEL_DIR := build/model
MODEL_NAMES := iocb_messages iocb_pick
MODEL_THREADS := 2
RUMUR_FLAGS_iocb_messages := --deadlock-detection stuck
RUMUR_FLAGS_iocb_pick := --deadlock-detection stuttering

.PHONY: model
.SECONDARY:
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/%.c: protocol/%.m protocol/model.mk
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --colour off $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on any error, and the pass file is written only
# after "No error found".
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	grep -v -e 'states explored' $(MODEL_DIR)/$*.log | tail -n 8; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_DIR)/$*.log
	touch $@

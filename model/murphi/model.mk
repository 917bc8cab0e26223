MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODELS := fill_protocol lookup_pipeline

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a time-out counts as a failure, and so does a run that does not report a clean finish
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v '^\s*$$' $(MODEL_BUILD)/$*.log | grep -v 'further liveness' | tail -n 4; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$*.log

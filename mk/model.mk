MODEL_DIR := $(BUILD)/model
MODEL_RUMUR := rumur --threads 1 --pack-state off
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_LIMIT_S := 300

MODEL_DEADLOCK_messages := stuck
MODEL_DEADLOCK_pipeline := stuttering

# message each broken variant must stop with
MODEL_EXPECT_messages_1 := fill overtakes the write-back of its line
MODEL_EXPECT_messages_2 := write beats paired with the wrong command
MODEL_EXPECT_messages_3 := copy read decoded with the check word of another version
MODEL_EXPECT_messages_4 := row retired twice
MODEL_EXPECT_pipeline_1 := read decoded with the check word of another version
MODEL_EXPECT_pipeline_2 := line allocated in two ways
MODEL_EXPECT_pipeline_3 := deadlock
MODEL_EXPECT_pipeline_4 := deadlock
MODEL_EXPECT_pipeline_5 := deadlock
MODEL_EXPECT_pipeline_6 := deadlock

MODEL_RUNS := messages_0 messages_1 messages_2 messages_3 messages_4 pipeline_0 pipeline_1 pipeline_2 pipeline_3 pipeline_4 pipeline_5 pipeline_6

# one verifier at a time, also under make -j
.NOTPARALLEL: model

.PHONY: model model-tool
model: $(addprefix model-,$(MODEL_RUNS))
	@echo "model: both models pass and every broken variant fails"

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)

define model_run
.PHONY: model-$(1)_$(2)
model-$(1)_$(2): model-tool
	sed 's/^  BROKEN: 0;/  BROKEN: $(2);/' model/murphi/$(1).m > $(MODEL_DIR)/$(1)_$(2).m
	grep -q '^  BROKEN: $(2);' $(MODEL_DIR)/$(1)_$(2).m
	$(MODEL_RUMUR) --deadlock-detection $(MODEL_DEADLOCK_$(1)) --output $(MODEL_DIR)/$(1)_$(2).c $(MODEL_DIR)/$(1)_$(2).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1)_$(2) $(MODEL_DIR)/$(1)_$(2).c -lpthread
	timeout $(MODEL_LIMIT_S) $(MODEL_DIR)/$(1)_$(2) > $(MODEL_DIR)/$(1)_$(2).log 2>&1; echo $$$$? > $(MODEL_DIR)/$(1)_$(2).rc
	@grep 'rules fired in' $(MODEL_DIR)/$(1)_$(2).log | sed 's/^[[:space:]]*/model: $(1) broken=$(2): /'
	$(if $(filter 0,$(2)),$(call model_pass,$(1)_$(2)),$(call model_fail,$(1)_$(2),$(MODEL_EXPECT_$(1)_$(2))))
endef

# a normal run passes only with exit 0, a full search and every cover hit
define model_pass
@test "$$$$(cat $(MODEL_DIR)/$(1).rc)" = 0 && grep -q 'No error found' $(MODEL_DIR)/$(1).log \
	  || { echo "model: $(1) failed, see $(MODEL_DIR)/$(1).log" >&2; exit 1; }
endef

# a broken variant must be stopped by the verifier with its own message, not by a time-out or a crash
define model_fail
@test "$$$$(cat $(MODEL_DIR)/$(1).rc)" = 1 && grep -q 'error(s) found' $(MODEL_DIR)/$(1).log \
	  && grep -F -q '$(2)' $(MODEL_DIR)/$(1).log \
	  || { echo "model: broken variant $(1) was not caught, see $(MODEL_DIR)/$(1).log" >&2; exit 1; }
	@echo 'model: $(1) fails as intended: $(2)'
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

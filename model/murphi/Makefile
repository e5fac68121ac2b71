BUILD   ?= ../../build/murphi
THREADS ?= 2
TIMEOUT ?= 300
RUN     := THREADS=$(THREADS) TIMEOUT=$(TIMEOUT) sh run_model.sh

export LC_ALL := C

# Each model runs on THREADS threads, so the runs go one after another.
.NOTPARALLEL:

# RULE VARIANTS
# Each variant turns one rule switch off and must end in the error named beside it.
RECORD_VARIANTS := SWEEP_HOLD DECAY_HOLD YIELD REFERENCE_HOLD REFERENCE_OLDEST SERIAL_CLEAR
record_SWEEP_HOLD       := sweep read while an implant holds the record
record_DECAY_HOLD       := decay read while an implant holds the record
record_YIELD            := implant read while a sweep holds the record
record_REFERENCE_HOLD   := ref never runs ahead of a waiting on-time decay
record_REFERENCE_OLDEST := on-time implant result depends on the sweep
record_SERIAL_CLEAR     := sweep clears a record that a waiting on-time decay would find

PIPELINE_VARIANTS := IMPLANT_COMPARE DECAY_HOLD POINTER_HOLD YIELD WRITE_DROP CREDIT CREDIT_RETURN \
                     FORCED_STOP
pipeline_IMPLANT_COMPARE := two read-modify-writes in flight on one record
pipeline_DECAY_HOLD      := decay read before an older implant was written
pipeline_POINTER_HOLD    := two read-modify-writes in flight on one record
pipeline_YIELD           := two read-modify-writes in flight on one record
pipeline_WRITE_DROP      := one SRAM cycle used by two accesses
pipeline_CREDIT          := event queue overflow
pipeline_CREDIT_RETURN   := no progress for STALL_LIMIT cycles with event_ready high
pipeline_FORCED_STOP     := pending forced sweep not granted within FORCED_WAIT cycles

VARIANTS := $(addprefix record-,$(RECORD_VARIANTS)) $(addprefix pipeline-,$(PIPELINE_VARIANTS))

.PHONY: all models variants record pipeline $(VARIANTS) clean

all: models variants

models: record pipeline
variants: $(VARIANTS)

$(BUILD):
	mkdir -p $@

# MODELS
record pipeline: | $(BUILD)
	$(RUN) pass $@.m $(BUILD)/$@

# VARIANTS
# The switch line must exist exactly once, so that a renamed switch cannot pass unnoticed.
$(VARIANTS): | $(BUILD)
	@model=$(firstword $(subst -, ,$@)); switch=$(lastword $(subst -, ,$@)); \
	test "$$(grep -c "^  $$switch: true;" $$model.m)" -eq 1 \
	  || { echo "$@: FAIL, switch $$switch not found once in $$model.m"; exit 1; }; \
	sed "s/^  $$switch: true;/  $$switch: false;/" $$model.m > $(BUILD)/$@.m; \
	$(RUN) fail $(BUILD)/$@.m $(BUILD)/$@ "$($(subst -,_,$@))"

clean:
	rm -rf $(BUILD)

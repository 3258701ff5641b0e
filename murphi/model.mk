# Murphi models of the slot life cycle

MODEL_DIR ?= build/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_RUN = MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) murphi/run_model.sh

MESSAGES_MODEL := murphi/slot_messages.m
PIPELINE_MODEL := murphi/scheduler_pipeline.m

# Pipeline runs, each with the inputs narrowed so that it ends in time
PIPELINE_RUNS := b2_any_mask b2_stalls b2_early_acks b2_drain b3_stalls b3_early_acks b4_stall
pipeline_b2_any_mask := BANKS=2 BEATS=3 ANY_MASK=true R_BUBBLES=true STALLING_TILES=0 EARLY_ACKS=false DRAIN=false
pipeline_b2_stalls := BANKS=2 BEATS=3 ANY_MASK=false R_BUBBLES=true STALLING_TILES=2 EARLY_ACKS=false DRAIN=false
pipeline_b2_early_acks := BANKS=2 BEATS=3 ANY_MASK=false R_BUBBLES=false STALLING_TILES=0 EARLY_ACKS=true DRAIN=false
pipeline_b2_drain := BANKS=2 BEATS=2 ANY_MASK=false R_BUBBLES=true STALLING_TILES=2 EARLY_ACKS=false DRAIN=true
pipeline_b3_stalls := BANKS=3 BEATS=3 ANY_MASK=false R_BUBBLES=true STALLING_TILES=2 EARLY_ACKS=false DRAIN=false
pipeline_b3_early_acks := BANKS=3 BEATS=3 ANY_MASK=false R_BUBBLES=false STALLING_TILES=0 EARLY_ACKS=true DRAIN=false
pipeline_b4_stall := BANKS=4 BEATS=4 ANY_MASK=false R_BUBBLES=true STALLING_TILES=1 EARLY_ACKS=false DRAIN=false
PIPELINE_TARGETS := $(PIPELINE_RUNS:%=model-pipeline-%)

.PHONY: model model-messages model-faults $(PIPELINE_TARGETS)

model: model-messages $(PIPELINE_TARGETS) model-faults
	@echo "model: every run passed"

model-messages:
	$(MODEL_RUN) $(MESSAGES_MODEL) slot_messages

$(PIPELINE_TARGETS): model-pipeline-%:
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline_$* $(pipeline_$*)

# Each model must fail once a rule is broken
model-faults:
	FAULT_FROM='    slots[s].busy & mask_empty(slots[s].mask) & slots[s].beats_in = BEATS' \
	FAULT_TO='    slots[s].busy & mask_empty(slots[s].mask)' \
	EXPECT='invariant "ownership: a free slot has no consumer, burst or data" failed' \
	$(MODEL_RUN) $(MESSAGES_MODEL) fault_release_before_burst
	FAULT_FROM='      blocked := bank_of(cur.ingress.beat) = k;' \
	FAULT_TO='      blocked := false;' \
	EXPECT='invariant "bank: a read never meets a write" failed' \
	$(MODEL_RUN) $(PIPELINE_MODEL) fault_no_write_blocking $(pipeline_b2_any_mask)
	FAULT_FROM='    if here.valid & !cur.ports[p].readiness.moved then' \
	FAULT_TO='    if here.valid then' \
	EXPECT='beat read before it is written' \
	$(MODEL_RUN) $(PIPELINE_MODEL) fault_stale_readiness $(pipeline_b2_early_acks)

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_RUN := bash $(MODEL_SOURCE)/run.sh
MESSAGES := $(MODEL_SOURCE)/messages.m
PIPELINE := $(MODEL_SOURCE)/pipeline.m
PIPELINE_LINKS := SEGMENTS=3 RECLAIMS=0

.PHONY: model model-design model-variants

model: model-design model-variants

model-design:
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline_links $(PIPELINE_LINKS)

# each broken variant must be caught; one thread keeps the traces repeatable
model-variants: export MODEL_THREADS = 1
model-variants:
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_reclaim_no_check FAULT=1 --expect "readout of a context that is not complete"
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_readout_no_generation FAULT=2 --expect "readout returns a segment of another message"
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_free_before_landed FAULT=3 --expect "segment freed before its payload landed"
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_admit_empty FAULT=4 --expect "packet admitted with no segment to hand out"
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_repeat_unlimited FAULT=5 --expect "read of undefined value in segment[s].prev"
	$(MODEL_RUN) $(MESSAGES) $(MODEL_BUILD) messages_threshold_too_high FAULT=6 --expect "liveness property"
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline_no_forward_1 FAULT=1 --expect "read of undefined value"
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline_no_forward_2 FAULT=2 --expect "read of undefined value"
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline_no_bypass FAULT=3 --expect "read of undefined value"
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline_forward_priority FAULT=4 --expect "C2 sees a stale context word"
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline_no_key_compare FAULT=5 --expect "packet misses the context of its message"
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline_no_stale_tag_cancel FAULT=6 --expect "packet joins the context of another message"
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline_no_reclaim_check FAULT=7 --expect "segment freed by a message that does not own it"
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline_key_match_no_valid FAULT=8 --expect "packet joins a free context"
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline_key_match_no_cancel FAULT=9 --expect "packet joins the context of another message"
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline_no_flop_forward FAULT=11 --expect "packet misses the context of its message"
	$(MODEL_RUN) $(PIPELINE) $(MODEL_BUILD) pipeline_links_no_retry $(PIPELINE_LINKS) FAULT=10 --expect "read of undefined value in read_segment"

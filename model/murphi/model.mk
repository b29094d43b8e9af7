MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_RUN := $(MODEL_SOURCE)/run_model.sh

# message model
model.messages.file := update_messages
model.messages.expected := pass
model.messages.constants :=

model.messages_three_commands.file := update_messages
model.messages_three_commands.expected := pass
model.messages_three_commands.constants := COMMANDS=3 BLOCKS=2

model.messages_no_hold.file := update_messages
model.messages_no_hold.expected := first-level entry written out of command order
model.messages_no_hold.constants := HOLD_OVERLAPPING=false

model.messages_due_at_acceptance.file := update_messages
model.messages_due_at_acceptance.expected := deadlock
model.messages_due_at_acceptance.constants := DUE_ONCE_CLASSIFIED=false

model.messages_early_write_back.file := update_messages
model.messages_early_write_back.expected := range write into a block that the entry does not point to
model.messages_early_write_back.constants := WRITE_BACK_AFTER_LANES=false

model.messages_flip_error_ends_insert.file := update_messages
model.messages_flip_error_ends_insert.expected := completed commands leave the table of their sequential order
model.messages_flip_error_ends_insert.constants := FLIP_OVER_DAMAGED_ENTRY=false

# pipeline model
model.pipeline.file := lane_pipeline
model.pipeline.expected := pass
model.pipeline.constants :=

model.pipeline_two_blocks.file := lane_pipeline
model.pipeline_two_blocks.expected := pass
model.pipeline_two_blocks.constants := BLOCKS=2

model.pipeline_quarantine_2.file := lane_pipeline
model.pipeline_quarantine_2.expected := pass
model.pipeline_quarantine_2.constants := QUARANTINE_CYCLES=2

model.pipeline_quarantine_1.file := lane_pipeline
model.pipeline_quarantine_1.expected := lookup result that no order of the updates gives
model.pipeline_quarantine_1.constants := QUARANTINE_CYCLES=1

model.pipeline_no_hold.file := lane_pipeline
model.pipeline_no_hold.expected := a read ahead meets an entry still to be written
model.pipeline_no_hold.constants := HOLD_OVERLAPPING=false

model.pipeline_no_write_override.file := lane_pipeline
model.pipeline_no_write_override.expected := lookup result that no order of the updates gives
model.pipeline_no_write_override.constants := WRITE_OVERRIDE=false

model.pipeline_stale_copies.file := lane_pipeline
model.pipeline_stale_copies.expected := lookup result that no order of the updates gives
model.pipeline_stale_copies.constants := COPIES_FOLLOW_WRITES=false

MODEL_RUNS := messages messages_three_commands messages_no_hold messages_due_at_acceptance \
  messages_early_write_back messages_flip_error_ends_insert \
  pipeline pipeline_two_blocks pipeline_quarantine_2 pipeline_quarantine_1 pipeline_no_hold \
  pipeline_no_write_override pipeline_stale_copies
MODEL_RESULTS := $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).result)

.PHONY: model model-tool

model: $(MODEL_RESULTS)
	@cat $(MODEL_RESULTS)

model-tool:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

define model_rule
$(MODEL_BUILD)/$(1).result: $(MODEL_SOURCE)/$(model.$(1).file).m $(MODEL_RUN) | model-tool
	@rm -f $$@
	@bash $(MODEL_RUN) $(MODEL_SOURCE)/$(model.$(1).file).m $(MODEL_BUILD) $(1) '$(model.$(1).expected)' $(model.$(1).constants)
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_rule,$(run))))

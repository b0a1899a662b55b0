# Protocol model checks

BUILD ?= ../build/model
MESSAGES_SET ?=
PIPELINE_SET ?=

.PHONY: model messages pipeline clean

model: messages pipeline

messages:
	./run.sh zws_messages.m $(BUILD) $(MESSAGES_SET)

pipeline:
	./run.sh zws_pipeline.m $(BUILD) $(PIPELINE_SET)

clean:
	rm -rf $(BUILD)

# Model checks hook

MODEL_MK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

.PHONY: model
model:
	$(MAKE) -C $(MODEL_MK_DIR) all

# Murphi model checks

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT ?= $(abspath $(MODEL_DIR)/..)
MODEL_BUILD ?= $(ROOT)/build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
export MODEL_BUILD MODEL_THREADS MODEL_TIME_LIMIT

RUN := sh $(MODEL_DIR)/run_check.sh
PIPELINE := $(MODEL_DIR)/slice_pipeline.m

# sizes that finish within the time limit
FULL := AGER=0 DRAIN_CHECK=0 WALKER_CHECK=0 RESERVED=0
AGEING := OUTSTANDING=3 WORDS=2 DUPLICATES=0 DRAIN_CHECK=0 WALKER_CHECK=0 RESERVED=0
DRAIN := OUTSTANDING=2 WORDS=2 DUPLICATES=0 RESERVED=0
RELEASE := AGER=0 OUTSTANDING=3 WORDS=2 DUPLICATES=0 DRAIN_CHECK=0 WALKER_CHECK=0 RESERVED=2
WALKER := AGER=0 OUTSTANDING=2 WORDS=1 DUPLICATES=0 DRAIN_CHECK=0 RESERVED=0
STREAM := AGER=0 OUTSTANDING=3 WORDS=3 DUPLICATES=0 DRAIN_CHECK=0 RESERVED=0 WALKER_CHECK=2

CHECKS := pipeline pipeline-ager pipeline-drain pipeline-release pipeline-walker pipeline-stream \
  pipeline-stream-gap
VARIANTS := writeback-in-flight writeback-walking append-to-walk walker-first unmask-at-writeback \
  expiry-skips-s2 no-release-credits walk-ports-from-copy no-same-cycle-hit-check early-uncompare \
  park-overtaken park-first-at-bottom park-without-word walker-not-counted s2-takes-s5-place \
  walker-takes-s2-place reserved-claims-at-s5 walker-no-turn

.NOTPARALLEL:
.PHONY: all check variants one summary rumur $(CHECKS) $(VARIANTS)

all: check variants
	@$(MAKE) --no-print-directory -f $(MODEL_DIR)/Makefile summary RUNS="$(CHECKS) $(VARIANTS)"

check: rumur $(CHECKS)

variants: rumur $(VARIANTS)

# run one check or variant by name, as in "make one RUN_NAME=walker-first"
one: rumur $(RUN_NAME)
	@$(MAKE) --no-print-directory -f $(MODEL_DIR)/Makefile summary RUNS="$(RUN_NAME)"

rumur:
	@command -v rumur > /dev/null 2>&1 || { \
	  echo "model: rumur is not installed, run: apt-get install rumur"; exit 1; }

# design checks
pipeline:
	-@$(RUN) $@ $(PIPELINE) pass $(FULL)

pipeline-ager:
	-@$(RUN) $@ $(PIPELINE) pass $(AGEING)

pipeline-drain:
	-@$(RUN) $@ $(PIPELINE) pass $(DRAIN)

pipeline-release:
	-@$(RUN) $@ $(PIPELINE) pass $(RELEASE)

pipeline-walker:
	-@$(RUN) $@ $(PIPELINE) pass $(WALKER)

pipeline-stream:
	-@$(RUN) $@ $(PIPELINE) pass $(STREAM)

pipeline-stream-gap:
	-@$(RUN) $@ $(PIPELINE) pass $(STREAM) CREDIT_GAP=3

# broken variants, each must fail on the named property
writeback-in-flight:
	-@$(RUN) $@ $(PIPELINE) "every accepted descriptor is in exactly one place" $(AGEING) VARIANT=1

writeback-walking:
	-@$(RUN) $@ $(PIPELINE) "every accepted descriptor is in exactly one place" $(AGEING) VARIANT=2

append-to-walk:
	-@$(RUN) $@ $(PIPELINE) "every accepted descriptor is in exactly one place" $(AGEING) VARIANT=3

walker-first:
	-@$(RUN) $@ $(PIPELINE) "forwarded before its first fragment" $(AGEING) VARIANT=4

unmask-at-writeback:
	-@$(RUN) $@ $(PIPELINE) "every accepted descriptor is in exactly one place|miss found its key on a way held by a slot" \
	  $(AGEING) VARIANT=5

expiry-skips-s2:
	-@$(RUN) $@ $(PIPELINE) "at most one slot per key" $(AGEING) VARIANT=6

no-release-credits:
	-@$(RUN) $@ $(PIPELINE) "drains once inputs stop" $(DRAIN) VARIANT=7

walk-ports-from-copy:
	-@$(RUN) $@ $(PIPELINE) "forwarded without ports" $(FULL) VARIANT=8

no-same-cycle-hit-check:
	-@$(RUN) $@ $(PIPELINE) "every accepted descriptor is in exactly one place" $(AGEING) VARIANT=9

early-uncompare:
	-@$(RUN) $@ $(PIPELINE) "at most one way per key" $(AGEING) VARIANT=10

park-overtaken:
	-@$(RUN) $@ $(PIPELINE) "forwarded before its first fragment" $(RELEASE) VARIANT=11

park-first-at-bottom:
	-@$(RUN) $@ $(PIPELINE) "forwarded before its first fragment" $(RELEASE) VARIANT=12

park-without-word:
	-@$(RUN) $@ $(PIPELINE) "neither a queue place nor a hold word" $(FULL) VARIANT=13

walker-not-counted:
	-@$(RUN) $@ $(PIPELINE) "walker pops while a walk is queued" $(WALKER) VARIANT=14

s2-takes-s5-place:
	-@$(RUN) $@ $(PIPELINE) "release places never exceed the queue" $(RELEASE) VARIANT=15

walker-takes-s2-place:
	-@$(RUN) $@ $(PIPELINE) "release places never exceed the queue" $(RELEASE) VARIANT=16

reserved-claims-at-s5:
	-@$(RUN) $@ $(PIPELINE) "reserved kind finds no release place" $(RELEASE) VARIANT=17

walker-no-turn:
	-@$(RUN) $@ $(PIPELINE) "walker pops while a walk is queued" $(STREAM) WALKER_CHECK=3 VARIANT=18

# count results, a missing result counts as a failure
summary:
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  if grep -q '^PASS' $(MODEL_BUILD)/$$run.result 2> /dev/null; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "model: $$run failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

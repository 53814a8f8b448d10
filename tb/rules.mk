# Directed runs of the slice rules, outside sign-off

RULES_DIR ?= build/rules
RULES_RTL ?= rtl
RULES_RUNS := release_full_walks code3_walker_waits miss_burst_walks credit_loop
RULES_DESIGN = $(RULES_RTL)/fre_pkg.sv $(wildcard $(RULES_RTL)/common/*.sv) $(wildcard $(RULES_RTL)/models/*.sv) \
               $(wildcard $(RULES_RTL)/slice/*.sv) $(wildcard $(RULES_RTL)/top/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv
RULES_SOURCES := tb/fre_ref_pkg.sv tb/fre_stim_pkg.sv tb/fre_rules_tb.sv
RULES_FLAGS := $(subst --top-module fre_tb,--top-module fre_rules_tb,$(BENCH_FLAGS))
RULES_BIN := $(RULES_DIR)/obj/Vfre_rules_tb

$(RULES_BIN): $(RULES_DESIGN) $(RULES_SOURCES)
	@mkdir -p $(RULES_DIR)
	@echo "rules: building the bench on $(RULES_RTL) into $(RULES_DIR)"
	verilator $(RULES_FLAGS) --Mdir $(RULES_DIR)/obj $(RULES_DESIGN) $(RULES_SOURCES) > $(RULES_DIR)/build.log 2>&1 \
	  || (tail -n 40 $(RULES_DIR)/build.log; exit 1)

# Run "$$run" from the shell. It passes on the same closing lines as a run of make bench.
RULES_RUN_ONE = \
	start=$$(date +%s.%N); \
	$(RULES_BIN) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(RULES_DIR)/$$run.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v -e '^- ' -e '^$$' $(RULES_DIR)/$$run.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(RULES_DIR)/$$run.log; \
	then printf 'rules: %-20s pass %6.1f s\n' $$run $$seconds; \
	else printf 'rules: %-20s FAIL %6.1f s  %s\n' $$run $$seconds $(RULES_DIR)/$$run.log; echo $$run >> $(RULES_DIR)/failed; fi

.PHONY: rules-bench rules-one rules-build
rules-build: $(RULES_BIN)

rules-bench: $(RULES_BIN)
	@rm -f $(RULES_DIR)/failed
	@for run in $(RULES_RUNS); do ( $(RULES_RUN_ONE) ) & done; wait
	@for run in $(RULES_RUNS); do grep -h '^FIGURE' $(RULES_DIR)/$$run.log || true; done
	@if [ -s $(RULES_DIR)/failed ]; then echo "rules: failed: $$(tr '\n' ' ' < $(RULES_DIR)/failed)"; exit 1; fi
	@echo "rules: all $(words $(RULES_RUNS)) runs pass"

rules-one: $(RULES_BIN)
	@test -n "$(TEST)" || (echo "rules-one needs TEST=name"; exit 1)
	@rm -f $(RULES_DIR)/failed
	@run=$(TEST); $(RULES_RUN_ONE); \
	{ grep -h -e '^FIGURE' -e '^ERROR' $(RULES_DIR)/$(TEST).log || true; } | head -n 20; \
	test ! -s $(RULES_DIR)/failed

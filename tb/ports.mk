# Port runs: out-of-order throughput and scan shift, outside sign-off

PORTS_DIR ?= build/ports
PORTS_RTL ?= rtl
PORTS_RUNS := ooo_throughput ooo_throughput_last_first shift_quiet shift_quiet_full_rate
PORTS_DESIGN = $(foreach part,fre_pkg.sv common/*.sv models/*.sv slice/*.sv top/*.sv,$(wildcard $(PORTS_RTL)/$(part))) \
               tb/cells/ICGx1_ASAP7_75t_R.sv
PORTS_SOURCES := tb/fre_ref_pkg.sv tb/fre_stim_pkg.sv tb/fre_port_tb.sv
PORTS_FLAGS := $(subst --top-module fre_tb,--top-module fre_port_tb,$(BENCH_FLAGS))
PORTS_BIN := $(PORTS_DIR)/obj/Vfre_port_tb
PORTS_SEED ?= $(or $(SEED),1)
PORTS_ARGS ?=

# The bench is built again whenever the content of its sources changes, also when PORTS_RTL
# points at an older folder.
$(PORTS_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(PORTS_DESIGN) $(PORTS_SOURCES),$(PORTS_FLAGS))

$(PORTS_BIN): $(PORTS_DIR)/inputs.sha256
	@echo "ports: building the bench on $(PORTS_RTL) into $(PORTS_DIR)"
	verilator $(PORTS_FLAGS) --Mdir $(PORTS_DIR)/obj $(PORTS_DESIGN) $(PORTS_SOURCES) > $(PORTS_DIR)/build.log 2>&1 \
	  || (tail -n 40 $(PORTS_DIR)/build.log; exit 1)

# Run $(1) into its log. It passes when it exits 0, its last line apart from the simulator's
# closing report is BENCH PASS, and it prints neither BENCH FAIL nor %Error.
ports_log = $(PORTS_DIR)/$(1).log
ports_run = start=$$(date +%s.%N); \
  $(PORTS_BIN) +test=$(1) +seed=$(PORTS_SEED) $(PORTS_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $(ports_log) 2>&1 \
    && [ "$$(grep -v -e '^- ' -e '^$$' $(ports_log) | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q -e 'BENCH FAIL' -e '%Error' $(ports_log); \
  verdict=$$([ $$? -eq 0 ] && echo pass || echo FAIL); \
  printf 'ports: %-26s %s %5.1f s  %s\n' $(1) $$verdict $$(echo "$$(date +%s.%N) - $$start" | bc) $(ports_log); \
  [ $$verdict = pass ] || echo $(1) >> $(PORTS_DIR)/failed

.PHONY: ports-bench ports-one ports-build
ports-build: $(PORTS_BIN)

ports-bench: $(PORTS_BIN)
	@rm -f $(PORTS_DIR)/failed
	@$(foreach run,$(PORTS_RUNS),( $(call ports_run,$(run)) ) & ) wait
	@for run in $(PORTS_RUNS); do grep -h '^FIGURE' $(PORTS_DIR)/$$run.log || true; done
	@if [ -s $(PORTS_DIR)/failed ]; then echo "ports: failed: $$(tr '\n' ' ' < $(PORTS_DIR)/failed)"; exit 1; fi
	@echo "ports: all $(words $(PORTS_RUNS)) runs pass"

ports-one: $(PORTS_BIN)
	@test -n "$(TEST)" || (echo "ports-one needs TEST=name"; exit 1)
	@rm -f $(PORTS_DIR)/failed
	@$(call ports_run,$(TEST))
	@{ grep -h -e '^FIGURE' -e '^ERROR' -e '%Error' $(call ports_log,$(TEST)) || true; } | head -n 20
	@test ! -s $(PORTS_DIR)/failed

# Testbench build and runs

BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 0.73529
BENCH_RUNS := workload latency late_first same_bucket full overlap ageing core_reset timebase_reset \
              both_resets random victim way_takeover reset_settings release_path_full
BENCH_DESIGN ?= rtl/fre_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/models/*.sv) \
                $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv
BENCH_SOURCES := tb/fre_ref_pkg.sv tb/fre_stim_pkg.sv tb/fre_tb.sv
BENCH_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps --top-module fre_tb -Wno-fatal -Wno-lint -Wno-style
BENCH_BIN := $(BENCH_DIR)/obj/Vfre_tb

$(BENCH_BIN): $(BENCH_DESIGN) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_DESIGN) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 40 $(BENCH_DIR)/build.log; exit 1)

# Run "$$run" from the shell. It passes when its last line, apart from the simulator's own
# closing report, is BENCH PASS. The random run takes its seed from SEED.
BENCH_RUN_ONE = \
	args="+test=$$run"; \
	if [ "$$run" = random ]; then args="$$args +seed=$(or $(SEED),1)"; fi; \
	start=$$(date +%s.%N); \
	$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v -e '^- ' -e '^$$' $(BENCH_DIR)/$$run.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$$run.log; \
	then printf 'bench: %-16s pass %6.1f s\n' $$run $$seconds; \
	else printf 'bench: %-16s FAIL %6.1f s  %s\n' $$run $$seconds $(BENCH_DIR)/$$run.log; echo $$run >> $(BENCH_DIR)/failed; fi

.PHONY: bench bench-one bench-build
bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN)
	@rm -f $(BENCH_DIR)/failed; \
	for run in $(BENCH_RUNS); do $(BENCH_RUN_ONE); done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log; \
	if [ -s $(BENCH_DIR)/failed ]; then echo "bench: failed: $$(tr '\n' ' ' < $(BENCH_DIR)/failed)"; exit 1; fi; \
	echo "bench: all $(words $(BENCH_RUNS)) runs pass"

bench-one: $(BENCH_BIN)
	@test -n "$(TEST)" || (echo "bench-one needs TEST=name"; exit 1)
	@rm -f $(BENCH_DIR)/failed; \
	run=$(TEST); $(BENCH_RUN_ONE); \
	{ grep -h -e '^FIGURE' -e '^ERROR' $(BENCH_DIR)/$(TEST).log || true; } | head -n 20; \
	test ! -s $(BENCH_DIR)/failed

# Workload seeds outside sign-off

SEEDS ?= 1 2 3 4 5 6 7 8 9
SEEDS_JOBS ?= 6
SEEDS_DIR ?= $(BENCH_DIR)/seeds

.PHONY: workload-seeds
workload-seeds: $(BENCH_BIN)
	@tb/workload_seeds.sh $(BENCH_BIN) $(BENCH_PERIOD_NS) $(SEEDS_DIR) $(SEEDS_JOBS) $(SEEDS)

# Testbench runs of bridge_tb in Poppy (four-state), with the run list and sources of mk/bench.mk

BENCH_SIM_DIR := build/bench-sim
BENCH_SIM_FILES := $(BENCH_SIM_DIR)/bridge_tb.f
BENCH_SIM_THREADS := 2

$(BENCH_SIM_FILES): $(BENCH_TB) $(BENCH_RTL) $(BENCH_CELLS) tb/bridge_tb.f
	@mkdir -p $(BENCH_SIM_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_TB) $(BENCH_RTL) $(BENCH_CELLS) > $@

# poppy sim compiles and runs at once; a run whose start is random starts the chip from a random state
.PHONY: bench-sim
bench-sim: $(BENCH_SIM_FILES) $(BENCH_RUN_LIST)
	@if [ -z "$(strip $(BENCH_RUNS))" ]; then echo "no bench runs in $(BENCH_RUN_LIST)"; exit 1; fi
	@failed=""; \
	for entry in $(BENCH_RUNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; start=$${rest%%:*}; args=$$(echo $${rest#*:} | tr ',' ' '); \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); seed=$${seed:-1}; \
	  random=""; if [ "$$start" = random ]; then random="--two-state=random:$$seed --two-state-module bridge_chip"; fi; \
	  begin=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_SIM_FILES) --top bridge_tb --seed $$seed --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) $$random \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_SIM_DIR)/$$name.log 2>&1; status=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(tail -n 1 $(BENCH_SIM_DIR)/$$name.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed="$$failed $$name"; fi; \
	  printf "%-18s %-5s %6.1f s\n" $$name $$result $$(echo "$$end - $$begin" | bc); \
	done; \
	if [ -n "$$failed" ]; then echo "simulator runs failed:$$failed"; exit 1; fi

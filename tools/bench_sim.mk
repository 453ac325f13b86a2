# Testbench runs of bridge_tb in Poppy (four-state), with the runs and sources of mk/bench.mk

BENCH_SIM_DIR := build/bench-sim
BENCH_SIM_FILES := $(BENCH_SIM_DIR)/bridge_tb.f

$(BENCH_SIM_FILES): $(BENCH_TB) $(BENCH_RTL) $(BENCH_CELLS) tb/bridge_tb.f
	@mkdir -p $(BENCH_SIM_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(BENCH_TB) $(BENCH_RTL) $(BENCH_CELLS) > $@

# poppy sim compiles and runs at once; the power-on reset run starts the chip from a random state
.PHONY: bench-sim
bench-sim: $(BENCH_SIM_FILES)
	@failed=""; \
	for entry in $(BENCH_RUNS); do \
	  name=$${entry%%:*}; args=$$(echo $${entry#*:} | tr ',' ' ' | sed 's/+verilator+[^ ]*//g'); \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); seed=$${seed:-1}; \
	  random=""; if [ "$$name" = power_on_reset ]; then random="--two-state=random:$$seed --two-state-module bridge_chip"; fi; \
	  poppy sim -f $(BENCH_SIM_FILES) --top bridge_tb --seed $$seed $$random $$args +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_SIM_DIR)/$$name.log 2>&1; status=$$?; \
	  last=$$(tail -n 1 $(BENCH_SIM_DIR)/$$name.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed="$$failed $$name"; fi; \
	  printf "%-18s %s\n" $$name $$result; \
	done; \
	if [ -n "$$failed" ]; then echo "simulator runs failed:$$failed"; exit 1; fi

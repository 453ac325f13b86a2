# Testbench runs of bridge_tb in Verilator, one log per run in build/bench

BENCH_DIR := build/bench
BENCH_PERIOD_NS := 8.333
BENCH_THREADS := 2
BENCH_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_RTL := $(sort $(wildcard rtl/*.v))
BENCH_TB := $(shell cat tb/bridge_tb.f)
BENCH_CELLS := $(sort $(wildcard tb/cells/*.v)) \
  $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# run name and its plusargs; +period_ns is added last
BENCH_RUNS := \
  full_load:+test=full_load \
  half_load:+test=half_load,+seed=2 \
  idle:+test=idle,+seed=3 \
  long_transfer:+test=long_transfer,+seed=4 \
  commands:+test=commands,+seed=5 \
  errors:+test=errors,+seed=6 \
  status_hold:+test=status_hold,+seed=7 \
  soft_reset:+test=soft_reset,+seed=8 \
  pcie_reset_sweep:+test=pcie_reset_sweep,+seed=9 \
  power_on_reset:+test=power_on_reset,+seed=10,+verilator+rand+reset+2,+verilator+seed+10 \
  window:+test=window,+seed=11

BENCH_BINARY := $(BENCH_DIR)/obj/Vbridge_tb

$(BENCH_BINARY): $(BENCH_TB) $(BENCH_RTL) $(BENCH_CELLS) tb/bridge_tb.f
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top bridge_tb \
	  --Mdir $(BENCH_DIR)/obj -o Vbridge_tb -j $(BENCH_THREADS) \
	  -f tb/bridge_tb.f $(BENCH_RTL) $(BENCH_CELLS)

# a run passes when its last line is BENCH PASS; every run goes, then the target fails on any miss
.PHONY: bench
bench: $(BENCH_BINARY)
	@failed=""; \
	for entry in $(BENCH_RUNS); do \
	  name=$${entry%%:*}; args=$$(echo $${entry#*:} | tr ',' ' '); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log; then result=pass; \
	  else result=FAIL; failed="$$failed $$name"; fi; \
	  printf "%-18s %-5s %6.1f s\n" $$name $$result $$(echo "$$end - $$start" | bc); \
	done; \
	if [ -n "$$failed" ]; then echo "bench runs failed:$$failed"; exit 1; fi

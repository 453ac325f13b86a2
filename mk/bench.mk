# Testbench runs of bridge_tb: the two-state build in Verilator here, the four-state build in the simulator make include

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

# Runs from tests/cases/bench_runs.txt as name:start:plusargs, with commas for spaces. BENCH_ONLY keeps
# the named runs alone (make bench BENCH_ONLY="soft_reset reset_sweep").
BENCH_RUN_LIST := tests/cases/bench_runs.txt
BENCH_ALL_RUNS := $(shell awk '!/^\#/ && NF >= 3 { args = $$3; for (i = 4; i <= NF; i++) args = args "," $$i; print $$1 ":" $$2 ":" args }' $(BENCH_RUN_LIST))
BENCH_ONLY ?=
BENCH_RUNS := $(if $(BENCH_ONLY),$(filter $(addsuffix :%,$(BENCH_ONLY)),$(BENCH_ALL_RUNS)),$(BENCH_ALL_RUNS))

BENCH_BINARY := $(BENCH_DIR)/obj/Vbridge_tb

$(BENCH_BINARY): $(BENCH_TB) $(BENCH_RTL) $(BENCH_CELLS) tb/bridge_tb.f
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top bridge_tb \
	  --Mdir $(BENCH_DIR)/obj -o Vbridge_tb -j $(BENCH_THREADS) \
	  -f tb/bridge_tb.f $(BENCH_RTL) $(BENCH_CELLS)

# A run passes when its last line is BENCH PASS. Every run goes, then the target fails on any miss.
# make bench runs the two-state build here and the four-state build of the simulator make include, so
# that a miss that only four-state simulation shows stops a landing as well.
.PHONY: bench bench-two-state
bench:
	@status=0; \
	$(MAKE) --no-print-directory bench-two-state || status=1; \
	$(MAKE) --no-print-directory bench-sim || status=1; \
	exit $$status

bench-two-state: $(BENCH_BINARY) $(BENCH_RUN_LIST)
	@if [ -z "$(strip $(BENCH_RUNS))" ]; then echo "no bench runs in $(BENCH_RUN_LIST)"; exit 1; fi
	@failed=""; \
	for entry in $(BENCH_RUNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; start=$${rest%%:*}; args=$$(echo $${rest#*:} | tr ',' ' '); \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); seed=$${seed:-1}; \
	  if [ "$$start" = random ]; then args="$$args +verilator+rand+reset+2 +verilator+seed+$$seed"; fi; \
	  begin=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log; then result=pass; \
	  else result=FAIL; failed="$$failed $$name"; fi; \
	  printf "%-18s %-5s %6.1f s\n" $$name $$result $$(echo "$$end - $$begin" | bc); \
	done; \
	if [ -n "$$failed" ]; then echo "bench runs failed:$$failed"; exit 1; fi

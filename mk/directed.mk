# Directed testbenches: two-state builds of their own around the chip's RTL, with the bench's cells
# and SRAM models. A run passes when its last line is DIRECTED PASS.

DIRECTED_DIR ?= build/directed
DIRECTED_RTL_DIR ?= rtl
DIRECTED_THREADS := 2
DIRECTED_RTL := $(sort $(wildcard $(DIRECTED_RTL_DIR)/*.v))
DIRECTED_COMMON := tb/bench_pkg.sv tb/spi_master.sv
DIRECTED_TESTS := core_reset_tlp watch_gate

$(DIRECTED_DIR)/%/obj/Vtb: tests/directed/%_tb.sv $(DIRECTED_COMMON) $(DIRECTED_RTL) $(BENCH_CELLS)
	@mkdir -p $(DIRECTED_DIR)/$*
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top $*_tb \
	  --Mdir $(DIRECTED_DIR)/$*/obj -o Vtb -j $(DIRECTED_THREADS) \
	  $(DIRECTED_COMMON) tests/directed/$*_tb.sv $(DIRECTED_RTL) $(BENCH_CELLS)

.PHONY: directed
directed: $(foreach test,$(DIRECTED_TESTS),$(DIRECTED_DIR)/$(test)/obj/Vtb)
	@failed=""; \
	for test in $(DIRECTED_TESTS); do \
	  begin=$$(date +%s.%N); \
	  $(DIRECTED_DIR)/$$test/obj/Vtb > $(DIRECTED_DIR)/$$test/run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  grep ERROR $(DIRECTED_DIR)/$$test/run.log | head -n 10; \
	  grep -E '^(inbound|outbound|pcie|failing|holds)|errors in|watchdog|DIRECTED' $(DIRECTED_DIR)/$$test/run.log; \
	  last=$$(grep -v "^- " $(DIRECTED_DIR)/$$test/run.log | tail -n 1); \
	  if [ "$$last" = "DIRECTED PASS" ]; then result=pass; else result=FAIL; failed="$$failed $$test"; fi; \
	  printf "%-18s %-5s %6.1f s\n" $$test $$result $$(echo "$$end - $$begin" | bc); \
	done; \
	if [ -n "$$failed" ]; then echo "directed tests failed:$$failed"; exit 1; fi

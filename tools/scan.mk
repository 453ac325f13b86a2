# Scan shift through every chain of the chip netlist, in Poppy with the kit's models

RESULTS_DIR ?= build/bridge_chip
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(RESULTS_DIR)/final.v
SCAN_CHAINS ?= $(RESULTS_DIR)/scan_chains.txt
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 900
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_CELL_MODELS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_MODELS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_CELL_MODELS) \
  $(SCAN_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(addprefix $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_,core_behavioral_bm_bist.v 512x64_c2_bm_bist.v \
    256x64_c2_bm_bist.v 64x64_c2_bm_bist.v)
SCAN_BENCH := $(SCAN_DIR)/bench
SCAN_LOG := $(SCAN_DIR)/scan_shift.log

# At zero delay a flop behind a deeper clock branch can take its neighbour's new value in the
# same time step. So the paths of the kit's models are off (-nospecify), and the bench generator
# puts each flop and latch of a netlist copy behind a wrapper that delays its outputs by 1 ns.
# Annotating that delay by SDF through the models' specify blocks also passed on the placed
# netlist, but took 24 minutes against 2.
SCAN_SIM := poppy sim --top scan_shift_tb -nospecify --seed 1 --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

# Pass only on exit 0 with one SCAN-SHIFT PASS line and no FAIL line; anything else fails.
.PHONY: scan-shift
scan-shift:
	@mkdir -p $(SCAN_BENCH)
	@rm -f $(SCAN_LOG) $(SCAN_BENCH)/*
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS) rtl/clock_reset.v $(SCAN_MODELS); do \
	  [ -s $$file ] || { echo "SCAN-SHIFT FAIL: $$file is missing or empty"; exit 1; }; done
	@python3 scripts/scan_shift_bench.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --cell-models $(SCAN_CELL_MODELS) --clock-reset-rtl rtl/clock_reset.v --out-dir $(SCAN_BENCH) \
	  > $(SCAN_DIR)/bench.log 2>&1 || { cat $(SCAN_DIR)/bench.log; \
	  echo "SCAN-SHIFT FAIL: no bench from $(SCAN_CHAINS) and $(SCAN_NETLIST)"; exit 1; }
	@printf '%s\n' $(SCAN_BENCH)/scan_shift_tb.sv $(SCAN_BENCH)/netlist.v $(SCAN_BENCH)/delayed_cells.v \
	  $(SCAN_MODELS) > $(SCAN_BENCH)/files.f
	@start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) $(SCAN_SIM) -f $(SCAN_BENCH)/files.f > $(SCAN_LOG) 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	passes=$$(grep -c '^SCAN-SHIFT PASS' $(SCAN_LOG)); \
	if [ $$status -eq 0 ] && [ $$passes -eq 1 ] && ! grep -q '^SCAN-SHIFT FAIL' $(SCAN_LOG); then \
	  grep '^SCAN-SHIFT PASS' $(SCAN_LOG) | sed "s/\$$/ ($${seconds} s)/"; exit 0; fi; \
	grep '^scan-shift' $(SCAN_LOG) | head -40; \
	if [ $$status -eq 124 ]; then echo "SCAN-SHIFT FAIL: timed out after $(SCAN_TIMEOUT) s ($(SCAN_LOG))"; \
	elif grep -q '^SCAN-SHIFT FAIL' $(SCAN_LOG); then grep '^SCAN-SHIFT FAIL' $(SCAN_LOG) | head -1; \
	else tail -20 $(SCAN_LOG); echo "SCAN-SHIFT FAIL: simulator exit status $$status, no verdict ($(SCAN_LOG))"; fi; \
	exit 1

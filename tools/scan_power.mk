# Power and static drop of the routed chip in scan shift: activity of the scan shift bench in
# Poppy, power and drop in OpenROAD (scripts/scan_power.tcl)

SCAN_POWER_DIR ?= build/scan_power
SCAN_POWER_NETLIST ?= $(RESULTS_DIR)/final.v
SCAN_POWER_CHAINS ?= $(RESULTS_DIR)/scan_chains.txt
SCAN_POWER_DEF ?= $(RESULTS_DIR)/final.def
SCAN_POWER_SPEF ?= $(RESULTS_DIR)/final.spef
SCAN_POWER_SDC ?= $(SHIFT_SDC)
SCAN_POWER_TIMEOUT ?= 2700
SCAN_POWER_PERIOD_NS ?= 50.0
SCAN_POWER_DROP_MAX_PCT ?= 2.0

# full-load power at the typical corner, run power-5 on route-7: standard cells and core in mW
SCAN_POWER_FULL_LOAD_STD_MW ?= 18.90
SCAN_POWER_FULL_LOAD_CORE_MW ?= 19.05

# Windows of the bench: every chain full of 0101 (each flop toggles every shift cycle) and of
# 0011 (every other cycle). Power is taken at every corner, the drop at the typical one.
SCAN_POWER_WINDOWS := alternating pairs
SCAN_POWER_CORNERS := slow fast
SCAN_POWER_BENCH := $(SCAN_POWER_DIR)/bench
SCAN_POWER_SCRIPTS := scripts/scan_power.tcl scripts/scan_power_verdict.tcl scripts/scan_shift_bench.py tb/scan_activity_dump.sv
SCAN_POWER_SIM := poppy sim --top scan_shift_tb -nospecify --seed 1 --threads 1 --build-threads 1
export SCAN_POWER_DEF SCAN_POWER_SPEF SCAN_POWER_SDC SCAN_POWER_PERIOD_NS

# $(call scan_power_analysis,WINDOW,CORNER,GRID_DIR): one OpenROAD run on the window's activity
define scan_power_analysis
SCAN_POWER_WINDOW=$(1) SCAN_POWER_CORNER=$(2) SCAN_POWER_GRID_DIR=$(3) SCAN_POWER_SCOPE=scan_shift_tb/dut \
  SCAN_POWER_VCD=$(SCAN_POWER_DIR)/$(1).window.vcd SCAN_POWER_RESULT=$(SCAN_POWER_DIR)/$(1).$(2).result \
  timeout $(SCAN_POWER_TIMEOUT) openroad -no_init -threads 1 -exit scripts/scan_power.tcl \
  > $(SCAN_POWER_DIR)/$(1).$(2).log 2>&1 || echo "error analysis exit status $$? ($(SCAN_POWER_DIR)/$(1).$(2).log)" \
  >> $(SCAN_POWER_DIR)/$(1).$(2).result
endef

# Pass only when every input is there, both windows shift exactly and dump, every analysis
# gives its figures and each rail's drop stays inside SCAN_POWER_DROP_MAX_PCT.
.PHONY: scan-power
scan-power:
	@mkdir -p $(SCAN_POWER_BENCH) $(SCAN_POWER_DIR)/grid
	@rm -f $(SCAN_POWER_BENCH)/* $(SCAN_POWER_DIR)/*.vcd $(SCAN_POWER_DIR)/*.result $(SCAN_POWER_DIR)/*.log $(SCAN_POWER_DIR)/*.status \
	  $(SCAN_POWER_DIR)/grid/* $(SCAN_POWER_DIR)/scan_power.rpt
	@for file in $(SCAN_POWER_NETLIST) $(SCAN_POWER_CHAINS) $(SCAN_POWER_DEF) $(SCAN_POWER_SPEF) $(SCAN_POWER_SDC) \
	  rtl/clock_reset.v $(SCAN_MODELS) $(SCAN_POWER_SCRIPTS); do \
	  [ -s $$file ] || { echo "SCAN-POWER FAIL: $$file is missing or empty"; exit 1; }; done
	@python3 scripts/scan_shift_bench.py --chains $(SCAN_POWER_CHAINS) --netlist $(SCAN_POWER_NETLIST) \
	  --cell-models $(SCAN_CELL_MODELS) --clock-reset-rtl rtl/clock_reset.v --out-dir $(SCAN_POWER_BENCH) \
	  --period-ns $(SCAN_POWER_PERIOD_NS) > $(SCAN_POWER_DIR)/bench.log 2>&1 || { cat $(SCAN_POWER_DIR)/bench.log; \
	  echo "SCAN-POWER FAIL: no bench from $(SCAN_POWER_CHAINS) and $(SCAN_POWER_NETLIST)"; exit 1; }
	@printf '%s\n' $(SCAN_POWER_BENCH)/scan_shift_tb.sv $(SCAN_POWER_BENCH)/netlist.v $(SCAN_POWER_BENCH)/delayed_cells.v \
	  tb/scan_activity_dump.sv $(SCAN_MODELS) > $(SCAN_POWER_BENCH)/files.f
	@# one shift run for each window, side by side
	@for window in $(SCAN_POWER_WINDOWS); do \
	  ( timeout $(SCAN_POWER_TIMEOUT) $(SCAN_POWER_SIM) -f $(SCAN_POWER_BENCH)/files.f \
	    +scan_activity_vcd=$(SCAN_POWER_DIR)/$$window.vcd +scan_activity_window=$$window \
	    > $(SCAN_POWER_DIR)/$$window.sim.log 2>&1; echo $$? > $(SCAN_POWER_DIR)/$$window.sim.status ) & \
	done; wait
	@# The dump's last stamp is the window's end, so OpenSTA takes the window's length. Past it
	@# the simulator writes unknowns for the stopped dump, which are cut off. OpenSTA reads a
	@# bracket in a scope name as a bus index unless it is escaped.
	@for window in $(SCAN_POWER_WINDOWS); do \
	  log=$(SCAN_POWER_DIR)/$$window.sim.log; \
	  status=$$(cat $(SCAN_POWER_DIR)/$$window.sim.status); \
	  if [ "$$status" != 0 ] || [ $$(grep -c '^SCAN-SHIFT PASS' $$log) != 1 ] || ! grep -q '^scan-activity dump done' $$log; then \
	    grep '^scan-shift\|^scan-activity\|^SCAN-SHIFT' $$log | tail -20; \
	    echo "SCAN-POWER FAIL: shift run of the $$window window, exit status $$status, no pass or no dump ($$log)"; exit 1; fi; \
	  grep '^scan-activity window' $$log; \
	  end_ps=$$(awk '/^scan-activity window/ { for (i = 1; i <= NF; i++) if ($$i == "to" && $$(i + 2) == "ns,") end = $$(i + 1) } \
	    END { if (end != "") printf "%.0f", end * 1000 }' $$log); \
	  [ -n "$$end_ps" ] || { echo "SCAN-POWER FAIL: no window end in $$log"; exit 1; }; \
	  awk -v stop=$$end_ps '/^#[0-9]/ { if (substr($$0, 2) + 0 > stop) exit } \
	    /^\$$scope module / { gsub(/\[/, "\\[", $$3); gsub(/\]/, "\\]", $$3) } { print }' \
	    $(SCAN_POWER_DIR)/$$window.vcd > $(SCAN_POWER_DIR)/$$window.window.vcd; \
	  rm -f $(SCAN_POWER_DIR)/$$window.vcd; \
	done
	@# drop at the typical corner for each window, side by side with the other corners' power
	@$(call scan_power_analysis,alternating,typ,$(SCAN_POWER_DIR)/grid) & \
	$(call scan_power_analysis,pairs,typ,$(SCAN_POWER_DIR)/grid) & \
	for corner in $(SCAN_POWER_CORNERS); do for window in $(SCAN_POWER_WINDOWS); do \
	  $(call scan_power_analysis,$$window,$$corner,); done; done; wait
	@tclsh scripts/scan_power_verdict.tcl $(SCAN_POWER_DIR) $(SCAN_POWER_DROP_MAX_PCT) \
	  $(SCAN_POWER_FULL_LOAD_STD_MW) $(SCAN_POWER_FULL_LOAD_CORE_MW) | tee $(SCAN_POWER_DIR)/scan_power.rpt; \
	grep -q '^SCAN-POWER PASS' $(SCAN_POWER_DIR)/scan_power.rpt

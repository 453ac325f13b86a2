# Power of the idle, half-load and full-load bench workloads at the typical corner

POWER_DIR := build/power
POWER_NETLIST ?= $(RESULTS_DIR)/final.v
POWER_SPEF ?= $(RESULTS_DIR)/final.spef
POWER_SDC ?= $(FUNC_SDC)
POWER_THREADS ?= 2
POWER_TIMEOUT ?= 900
POWER_PERIOD_NS ?= $(BENCH_PERIOD_NS)
POWER_IDLE_MAX_PCT ?= 15
POWER_HALF_MAX_PCT ?= 60
POWER_REGISTER_MIN_PCT ?= 99
POWER_BINARY := $(POWER_DIR)/obj/Vbridge_tb_activity
POWER_RTL ?= $(BENCH_RTL)
export POWER_DIR POWER_NETLIST POWER_SPEF POWER_SDC POWER_THREADS POWER_TIMEOUT POWER_PERIOD_NS POWER_BINARY

# Before routing, POWER_DEF names a placed DEF; its wires are then estimated from the
# placement and POWER_SPEF is ignored. With POWER_SPEF and POWER_DEF both empty, POWER_NETLIST
# is taken alone (a synthesized netlist, library wire load, ideal clocks), and POWER_RTL can
# name the RTL of that netlist for the bench run. Such figures compare RTL versions only: with no
# clock tree, each unit gate drives its hundreds of clock pins directly with a slew of 6 to 14 ns,
# and the timer caps the gated clock's toggle rate by that slew, so a unit gate that is open most
# of the time reads as open about half the time.
POWER_DEF ?=
export POWER_DEF
ifneq ($(POWER_DEF),)
override POWER_SPEF :=
POWER_LAYOUT := $(POWER_DEF)
else
POWER_LAYOUT := $(POWER_NETLIST) $(POWER_SPEF)
endif

# The bench with a VCD dump of the chip (tb/activity_dump.sv, bound into the bench).
# Gate optimisation is off, because tracing this bench with it stops Verilator on an
# internal error.
$(POWER_BINARY): $(BENCH_TB) $(POWER_RTL) $(BENCH_CELLS) tb/bridge_tb.f tb/activity_dump.sv
	@mkdir -p $(POWER_DIR)
	verilator --binary --timing --trace-vcd --trace-underscore -fno-gate -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --top bridge_tb --Mdir $(POWER_DIR)/obj -o Vbridge_tb_activity -j $(POWER_THREADS) \
	  -f tb/bridge_tb.f tb/activity_dump.sv $(POWER_RTL) $(BENCH_CELLS) > $(POWER_DIR)/build.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/build.log; false)

# Each workload runs with the bench's own seed. A missing layout file, a failed run or
# analysis, or a missed target fails the check.
.PHONY: power
power: $(POWER_BINARY)
	@missing=""; for file in $(POWER_LAYOUT); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "POWER FAIL missing layout:$$missing"; exit 1; fi
	@rm -f $(POWER_DIR)/*.result
	@bash scripts/power_workload.sh idle +test=idle +seed=3; \
	bash scripts/power_workload.sh half_load +test=half_load +seed=2; \
	bash scripts/power_workload.sh full_load +test=full_load +seed=1; \
	tclsh scripts/power_verdict.tcl $(POWER_DIR) $(POWER_IDLE_MAX_PCT) $(POWER_HALF_MAX_PCT) $(POWER_REGISTER_MIN_PCT) \
	  | tee $(POWER_DIR)/power.rpt; \
	grep -q '^POWER PASS' $(POWER_DIR)/power.rpt

# Clock network power by domain and tree level, on the activity that make power leaves
CLOCK_POWER_DIR ?= build/clock_power
.PHONY: clock-power
clock-power:
	@mkdir -p $(CLOCK_POWER_DIR)
	@for workload in idle full_load; do \
	  [ -f $(POWER_DIR)/$$workload.activity ] || { echo "CLOCK-POWER FAIL: no $(POWER_DIR)/$$workload.activity (run make power first)"; exit 1; }; \
	  POWER_WORKLOAD=$$workload POWER_ACTIVITY=$(POWER_DIR)/$$workload.activity \
	    POWER_RESULT=$(CLOCK_POWER_DIR)/$$workload.result CLOCK_POWER_RESULT=$(CLOCK_POWER_DIR)/$$workload.clock \
	    timeout $(POWER_TIMEOUT) openroad -no_init -threads $(POWER_THREADS) -exit scripts/clock_power.tcl \
	    > $(CLOCK_POWER_DIR)/$$workload.log 2>&1 || { tail -20 $(CLOCK_POWER_DIR)/$$workload.log; exit 1; }; \
	done
	tclsh scripts/clock_power_table.tcl $(CLOCK_POWER_DIR) idle full_load

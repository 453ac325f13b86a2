# Own checks beside sign-off: reset check in Poppy, clock-gating share in OpenROAD

CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 900
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_,\
  core_behavioral_bm_bist.v 512x64_c2_bm_bist.v 256x64_c2_bm_bist.v 64x64_c2_bm_bist.v)
CHECK_KIT_CELLS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v

# reset check: sources, netlist and logs can be pointed elsewhere, for a run on a bad copy
RESET_X_TB := tb/reset_x_tb.sv
RESET_X_RTL ?= $(sort $(wildcard rtl/*.v))
RESET_X_NETLIST ?= $(RESULTS_DIR)/synth.v
RESET_X_RTL_LOG ?= $(CHECKS_DIR)/reset_x_rtl.log
RESET_X_NETLIST_LOG ?= $(CHECKS_DIR)/reset_x_netlist.log

# $(call reset_x_run,FILE_LIST,LOG,OPTIONS): pass only on exit 0 with a RESET-X PASS line
define reset_x_run
timeout $(CHECKS_TIMEOUT) poppy sim -f $(1) --top reset_x_tb --seed 1 --threads $(CHECKS_THREADS) $(3) > $(2) 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && grep -q '^RESET-X PASS' $(2); then grep '^RESET-X' $(2); \
else grep '^reset-x' $(2) | head -40; \
  grep '^RESET-X FAIL' $(2) || { tail -20 $(2); echo "RESET-X FAIL: simulator exit status $$status, no verdict ($(2))"; }; \
  exit 1; fi
endef

.PHONY: reset-x reset-x-netlist clock-gating

# RTL with the bench's pad, mux and clock-gate models
reset-x: $(RESET_X_TB) $(RESET_X_RTL)
	@mkdir -p $(dir $(RESET_X_RTL_LOG))
	@printf '%s\n' +define+FUNCTIONAL $(RESET_X_TB) $(RESET_X_RTL) $(sort $(wildcard tb/cells/*.v)) \
	  $(CHECK_SRAM_MODELS) > $(RESET_X_RTL_LOG:.log=.f)
	@$(call reset_x_run,$(RESET_X_RTL_LOG:.log=.f),$(RESET_X_RTL_LOG),)

# synthesized netlist with the kit's cell, pad and memory models, zero delay
reset-x-netlist: $(RESET_X_TB) $(RESET_X_NETLIST)
	@mkdir -p $(dir $(RESET_X_NETLIST_LOG))
	@printf '%s\n' $(RESET_X_TB) $(RESET_X_NETLIST) $(CHECK_KIT_CELLS) $(CHECK_SRAM_MODELS) > $(RESET_X_NETLIST_LOG:.log=.f)
	@$(call reset_x_run,$(RESET_X_NETLIST_LOG:.log=.f),$(RESET_X_NETLIST_LOG),-nospecify)

# Clock-gating share of the placed DEF, or of a netlist given as CLOCK_GATING_NETLIST.
# The full table of units and ungated register groups goes to CLOCK_GATING_REPORT.
CLOCK_GATING_DEF ?= $(RESULTS_DIR)/place.def
CLOCK_GATING_NETLIST ?=
CLOCK_GATING_REPORT ?= $(CHECKS_DIR)/clock_gating.rpt
CLOCK_GATING_LOG := $(CLOCK_GATING_REPORT:.rpt=.log)
clock-gating: scripts/clock_gating.tcl $(if $(CLOCK_GATING_NETLIST),$(CLOCK_GATING_NETLIST),$(RESULTS_DIR)/place.odb)
	@mkdir -p $(dir $(CLOCK_GATING_REPORT))
	@DEF_FILE=$(CLOCK_GATING_DEF) NETLIST_FILE=$(CLOCK_GATING_NETLIST) REPORT_FILE=$(CLOCK_GATING_REPORT) \
	  timeout $(CHECKS_TIMEOUT) openroad -threads $(CHECKS_THREADS) -no_init -exit scripts/clock_gating.tcl \
	  > $(CLOCK_GATING_LOG) 2>&1; status=$$?; \
	sed -n '/^clock gating of/,$$p' $(CLOCK_GATING_LOG); \
	if [ $$status -eq 0 ] && grep -q '^CLOCK-GATING PASS' $(CLOCK_GATING_LOG); then exit 0; fi; \
	grep -q '^CLOCK-GATING FAIL' $(CLOCK_GATING_LOG) || { tail -20 $(CLOCK_GATING_LOG); \
	  echo "CLOCK-GATING FAIL: exit status $$status, no verdict ($(CLOCK_GATING_LOG))"; }; \
	exit 1

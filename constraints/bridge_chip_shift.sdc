# Scan shift mode of bridge_chip

set shift_period 50.0

# core clock, driving all three domains
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# forwarded PCIe clock, which test mode takes from the core clock
create_generated_clock -name pcie_tx_clk -source [get_ports core_clk] -divide_by 1 [get_ports pcie_tx_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks pcie_tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pcie_tx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode selects core_clk on the usb and pcie trees and turns usb_data[7:0] into scan pins.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan enable for the whole mode, so the chains are the only register inputs.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n high for the whole of shift, and test mode routes it to every
# register's reset, so no reset is released inside this mode.
set_case_analysis 1 [get_ports rst_n]

# Scan enable makes every scan flop capture SCD (IQ = SCE ? SCD : D), so the D inputs are not
# captured in shift and need no hold check between registers here. Their setup stays checked,
# and so does hold from the ports. The scan shift simulation toggles every functional input
# during shift and checks that the chains still shift exactly.
set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"] -filter "name == D"]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board edges and loads
set usb_inputs [get_ports {usb_clk usb_ready usb_data[*]}]
set usb_outputs [get_ports {usb_data[*] usb_addr[*] usb_rd_n usb_wr_n usb_oe_n usb_pktend_n}]
set other_inputs [get_ports {pcie_rx_clk pcie_rx_data[*] pcie_rx_valid pcie_rx_last pcie_tx_credit spi_sclk spi_cs_n spi_mosi rst_n test_mode scan_en}]
set other_outputs [get_ports {pcie_tx_data[*] pcie_tx_valid pcie_tx_last pcie_rx_credit spi_miso irq}]

# Inputs are pads whose budgets already hold the board, so they get the board's edge and no driving cell.
set_input_transition 1.5 $usb_inputs
set_input_transition 1.0 [get_ports core_clk]
set_input_transition 1.0 $other_inputs
set_load 8.0 $usb_outputs
set_load 5.0 [get_ports pcie_tx_clk]
set_load 5.0 $other_outputs

# every pin at 40% of the shift period
set shift_budget [expr {0.4 * $shift_period}]
set_input_delay -clock core_clk -max $shift_budget [get_ports {usb_ready usb_data[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {usb_ready usb_data[*]}]
set_input_delay -clock core_clk -max $shift_budget $other_inputs
set_input_delay -clock core_clk -min 0.0 $other_inputs
set_output_delay -clock core_clk -max $shift_budget $usb_outputs
set_output_delay -clock core_clk -min 0.0 $usb_outputs
set_output_delay -clock core_clk -max $shift_budget $other_outputs
set_output_delay -clock core_clk -min 0.0 $other_outputs

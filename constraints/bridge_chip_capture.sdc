# Scan capture mode of bridge_chip

set capture_period 50.0

# core clock, driving all three domains
create_clock -name core_clk -period $capture_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $capture_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# forwarded PCIe clock, which test mode takes from the core clock
create_generated_clock -name pcie_tx_clk -source [get_ports core_clk] -divide_by 1 [get_ports pcie_tx_clk]
set_clock_uncertainty -setup [expr {0.03 * $capture_period}] [get_clocks pcie_tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pcie_tx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode selects core_clk on the usb and pcie trees, so every crossing between the three
# domains becomes a path inside core_clk. The synchronizers' first stages are therefore timed
# here like any other register, across trees of different insertion delay.
set_case_analysis 1 [get_ports test_mode]
# Capture holds scan enable low, so every scan flop takes its functional D input.
set_case_analysis 0 [get_ports scan_en]
# The tester holds rst_n high through capture, as in shift. Test mode routes it to every
# register's reset, so no reset is released inside this mode.
set_case_analysis 1 [get_ports rst_n]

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

# every pin at 40% of the capture period
set capture_budget [expr {0.4 * $capture_period}]
set_input_delay -clock core_clk -max $capture_budget [get_ports {usb_ready usb_data[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {usb_ready usb_data[*]}]
set_input_delay -clock core_clk -max $capture_budget $other_inputs
set_input_delay -clock core_clk -min 0.0 $other_inputs
set_output_delay -clock core_clk -max $capture_budget $usb_outputs
set_output_delay -clock core_clk -min 0.0 $usb_outputs
set_output_delay -clock core_clk -max $capture_budget $other_outputs
set_output_delay -clock core_clk -min 0.0 $other_outputs

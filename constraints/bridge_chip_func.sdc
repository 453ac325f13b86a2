# Functional mode of bridge_chip

set core_period 8.333
set usb_period 20.0
set pcie_period 10.0
set crossing_bound 8.0

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# USB clock
create_clock -name usb_clk -period $usb_period [get_ports usb_clk]
set_clock_uncertainty -setup [expr {0.03 * $usb_period}] [get_clocks usb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks usb_clk]

# PCIe clocks, inbound and forwarded back out
create_clock -name pcie_clk -period $pcie_period [get_ports pcie_rx_clk]
create_generated_clock -name pcie_tx_clk -source [get_ports pcie_rx_clk] -divide_by 1 [get_ports pcie_tx_clk]
set_clock_uncertainty -setup [expr {0.03 * $pcie_period}] [get_clocks {pcie_clk pcie_tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {pcie_clk pcie_tx_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The test clock muxes select the functional clocks. test_mode only changes while rst_n is asserted.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is held low in functional operation. The shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board edges and loads
set usb_inputs [get_ports {usb_clk usb_ready usb_data[*]}]
set usb_outputs [get_ports {usb_data[*] usb_addr[*] usb_rd_n usb_wr_n usb_oe_n usb_pktend_n}]
set pcie_inputs [get_ports {pcie_rx_data[*] pcie_rx_valid pcie_rx_last pcie_tx_credit}]
set pcie_outputs [get_ports {pcie_tx_data[*] pcie_tx_valid pcie_tx_last pcie_rx_credit}]
set misc_inputs [get_ports {spi_sclk spi_cs_n spi_mosi rst_n test_mode scan_en}]
set misc_outputs [get_ports {spi_miso irq}]

# Inputs are pads whose budgets already hold the board, so they get the board's edge and no driving cell.
set_input_transition 1.5 $usb_inputs
set_input_transition 1.0 [get_ports {core_clk pcie_rx_clk}]
set_input_transition 1.0 $pcie_inputs
set_input_transition 1.0 $misc_inputs
set_load 8.0 $usb_outputs
set_load 5.0 [get_ports pcie_tx_clk]
set_load 5.0 $pcie_outputs
set_load 5.0 $misc_outputs

# USB FIFO bus against usb_clk at the pin
set_input_delay -clock usb_clk -max 13.0 [get_ports {usb_ready usb_data[*]}]
set_input_delay -clock usb_clk -min 0.0 [get_ports {usb_ready usb_data[*]}]
set_output_delay -clock usb_clk -max 13.0 $usb_outputs
set_output_delay -clock usb_clk -min 0.0 $usb_outputs

# PCIe inbound against pcie_clk at the pin
set_input_delay -clock pcie_clk -max 4.5 $pcie_inputs
set_input_delay -clock pcie_clk -min 0.0 $pcie_inputs

# PCIe outbound against the forwarded clock at its pin
set_output_delay -clock pcie_tx_clk -max 4.5 $pcie_outputs
set_output_delay -clock pcie_tx_clk -min 0.0 $pcie_outputs

# SPI, reset, test and interrupt pins, 40% of the core period
set misc_budget [expr {0.4 * $core_period}]
set_input_delay -clock core_clk -max $misc_budget $misc_inputs
set_input_delay -clock core_clk -min 0.0 $misc_inputs
set_output_delay -clock core_clk -max $misc_budget $misc_outputs
set_output_delay -clock core_clk -min 0.0 $misc_outputs

# clock domain crossings
# The three functional clocks are asynchronous and meet only through synchronizers and
# gray-coded FIFOs, so each crossing gets a bound below the shortest destination period
# and no hold check.
foreach {launch capture} {
  core_clk usb_clk
  usb_clk core_clk
  core_clk pcie_clk
  pcie_clk core_clk
} {
  # asynchronous crossing, bounded to keep synchronizer and FIFO pointer skew below one period
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # asynchronous crossing, a hold check between unrelated edges has no meaning
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Pad order of bridge_chip, shared by the floorplan and its check

# Pads per edge, in the order of the row (west and east from south to north, north and
# south from west to east). A number is a gap in microns. USB pads are packed from the
# south-west corner, where usb_clk stands, so that its output registers stay close to the
# clock pad; the supply pads close the USB edges at their far ends.
proc bus {name bits} {
  lmap bit $bits { format "u_pad_%s_%d" $name $bit }
}
# The kit's supply pads need a filler between them and any pad beside them.
set supply_gap 10.0
set pad_edges {}
dict set pad_edges west [concat u_pad_usb_clk [bus usb_data {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}] \
  [bus usb_addr {0 1}] u_pad_usb_ready \
  fill $supply_gap u_pad_vdd_west $supply_gap u_pad_vss_west $supply_gap u_pad_iovdd_west $supply_gap u_pad_iovss_west $supply_gap]
dict set pad_edges south [concat u_pad_usb_rd_n u_pad_usb_wr_n u_pad_usb_oe_n u_pad_usb_pktend_n \
  [bus usb_data {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}] \
  fill $supply_gap u_pad_vdd_south $supply_gap u_pad_vss_south $supply_gap u_pad_iovdd_south $supply_gap u_pad_iovss_south $supply_gap]
dict set pad_edges east [concat spread $supply_gap u_pad_vdd_east $supply_gap u_pad_vss_east $supply_gap u_pad_iovdd_east $supply_gap u_pad_iovss_east $supply_gap \
  u_pad_pcie_tx_credit u_pad_pcie_rx_valid u_pad_pcie_rx_last [bus pcie_rx_data {0 1 2 3}] \
  u_pad_pcie_rx_clk [bus pcie_rx_data {4 5 6 7}] \
  u_pad_pcie_rx_credit u_pad_pcie_tx_valid u_pad_pcie_tx_last u_pad_pcie_tx_data_0]
# spi_miso and irq stand on either side of core_clk: their registers hang on the clock pad's
# net, and the short wire keeps its edge sharp, which their output budget needs.
dict set pad_edges north [concat spread u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi \
  u_pad_test_mode u_pad_scan_en u_pad_rst_n \
  $supply_gap u_pad_vdd_north $supply_gap u_pad_vss_north $supply_gap u_pad_spi_miso u_pad_core_clk u_pad_irq \
  $supply_gap u_pad_iovdd_north $supply_gap u_pad_iovss_north $supply_gap \
  [bus pcie_tx_data {7 6 5 4}] u_pad_pcie_tx_clk [bus pcie_tx_data {3 2 1}]]


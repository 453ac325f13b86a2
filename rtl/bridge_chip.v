// Chip top: the pad ring around bridge_core
module bridge_chip (
  input         usb_clk,
  inout  [31:0] usb_data,
  output [1:0]  usb_addr,
  output        usb_rd_n,
  output        usb_wr_n,
  output        usb_oe_n,
  output        usb_pktend_n,
  input         usb_ready,
  input         pcie_rx_clk,
  input  [7:0]  pcie_rx_data,
  input         pcie_rx_valid,
  input         pcie_rx_last,
  input         pcie_tx_credit,
  output        pcie_tx_clk,
  output [7:0]  pcie_tx_data,
  output        pcie_tx_valid,
  output        pcie_tx_last,
  output        pcie_rx_credit,
  input         spi_sclk,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  input         core_clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  output        irq
);

  // pad to core
  wire [31:0] usb_data_in;
  wire        usb_clk_in;
  wire        usb_ready_in;
  wire        pcie_rx_clk_in;
  wire [7:0]  pcie_rx_data_in;
  wire        pcie_rx_valid_in;
  wire        pcie_rx_last_in;
  wire        pcie_tx_credit_in;
  wire        spi_sclk_in;
  wire        spi_cs_n_in;
  wire        spi_mosi_in;
  wire        core_clk_in;
  wire        rst_n_in;
  wire        test_mode_in;
  wire        scan_en_in;

  // core to pad
  wire [31:0] usb_data_out;
  wire [31:0] usb_data_oe;
  wire [1:0]  usb_addr_out;
  wire        usb_rd_n_out;
  wire        usb_wr_n_out;
  wire        usb_oe_n_out;
  wire        usb_pktend_n_out;
  wire        pcie_tx_clk_out;
  wire [7:0]  pcie_tx_data_out;
  wire        pcie_tx_valid_out;
  wire        pcie_tx_last_out;
  wire        pcie_rx_credit_out;
  wire        spi_miso_out;
  wire        spi_miso_oe;
  wire        irq_out;

  // The pads' supply pins (vdd, vss, iovdd, iovss) stay unconnected here, because the library
  // declares them as supply pins and the floorplan joins them by name and by abutment in the ring.

  // USB FIFO bus, 30 mA into 8 pF
  sg13g2_IOPadIn u_pad_usb_clk (.pad (usb_clk), .p2c (usb_clk_in));
  sg13g2_IOPadInOut30mA u_pad_usb_data_0 (.pad (usb_data[0]), .c2p (usb_data_out[0]), .c2p_en (usb_data_oe[0]), .p2c (usb_data_in[0]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_1 (.pad (usb_data[1]), .c2p (usb_data_out[1]), .c2p_en (usb_data_oe[1]), .p2c (usb_data_in[1]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_2 (.pad (usb_data[2]), .c2p (usb_data_out[2]), .c2p_en (usb_data_oe[2]), .p2c (usb_data_in[2]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_3 (.pad (usb_data[3]), .c2p (usb_data_out[3]), .c2p_en (usb_data_oe[3]), .p2c (usb_data_in[3]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_4 (.pad (usb_data[4]), .c2p (usb_data_out[4]), .c2p_en (usb_data_oe[4]), .p2c (usb_data_in[4]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_5 (.pad (usb_data[5]), .c2p (usb_data_out[5]), .c2p_en (usb_data_oe[5]), .p2c (usb_data_in[5]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_6 (.pad (usb_data[6]), .c2p (usb_data_out[6]), .c2p_en (usb_data_oe[6]), .p2c (usb_data_in[6]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_7 (.pad (usb_data[7]), .c2p (usb_data_out[7]), .c2p_en (usb_data_oe[7]), .p2c (usb_data_in[7]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_8 (.pad (usb_data[8]), .c2p (usb_data_out[8]), .c2p_en (usb_data_oe[8]), .p2c (usb_data_in[8]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_9 (.pad (usb_data[9]), .c2p (usb_data_out[9]), .c2p_en (usb_data_oe[9]), .p2c (usb_data_in[9]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_10 (.pad (usb_data[10]), .c2p (usb_data_out[10]), .c2p_en (usb_data_oe[10]), .p2c (usb_data_in[10]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_11 (.pad (usb_data[11]), .c2p (usb_data_out[11]), .c2p_en (usb_data_oe[11]), .p2c (usb_data_in[11]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_12 (.pad (usb_data[12]), .c2p (usb_data_out[12]), .c2p_en (usb_data_oe[12]), .p2c (usb_data_in[12]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_13 (.pad (usb_data[13]), .c2p (usb_data_out[13]), .c2p_en (usb_data_oe[13]), .p2c (usb_data_in[13]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_14 (.pad (usb_data[14]), .c2p (usb_data_out[14]), .c2p_en (usb_data_oe[14]), .p2c (usb_data_in[14]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_15 (.pad (usb_data[15]), .c2p (usb_data_out[15]), .c2p_en (usb_data_oe[15]), .p2c (usb_data_in[15]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_16 (.pad (usb_data[16]), .c2p (usb_data_out[16]), .c2p_en (usb_data_oe[16]), .p2c (usb_data_in[16]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_17 (.pad (usb_data[17]), .c2p (usb_data_out[17]), .c2p_en (usb_data_oe[17]), .p2c (usb_data_in[17]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_18 (.pad (usb_data[18]), .c2p (usb_data_out[18]), .c2p_en (usb_data_oe[18]), .p2c (usb_data_in[18]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_19 (.pad (usb_data[19]), .c2p (usb_data_out[19]), .c2p_en (usb_data_oe[19]), .p2c (usb_data_in[19]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_20 (.pad (usb_data[20]), .c2p (usb_data_out[20]), .c2p_en (usb_data_oe[20]), .p2c (usb_data_in[20]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_21 (.pad (usb_data[21]), .c2p (usb_data_out[21]), .c2p_en (usb_data_oe[21]), .p2c (usb_data_in[21]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_22 (.pad (usb_data[22]), .c2p (usb_data_out[22]), .c2p_en (usb_data_oe[22]), .p2c (usb_data_in[22]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_23 (.pad (usb_data[23]), .c2p (usb_data_out[23]), .c2p_en (usb_data_oe[23]), .p2c (usb_data_in[23]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_24 (.pad (usb_data[24]), .c2p (usb_data_out[24]), .c2p_en (usb_data_oe[24]), .p2c (usb_data_in[24]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_25 (.pad (usb_data[25]), .c2p (usb_data_out[25]), .c2p_en (usb_data_oe[25]), .p2c (usb_data_in[25]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_26 (.pad (usb_data[26]), .c2p (usb_data_out[26]), .c2p_en (usb_data_oe[26]), .p2c (usb_data_in[26]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_27 (.pad (usb_data[27]), .c2p (usb_data_out[27]), .c2p_en (usb_data_oe[27]), .p2c (usb_data_in[27]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_28 (.pad (usb_data[28]), .c2p (usb_data_out[28]), .c2p_en (usb_data_oe[28]), .p2c (usb_data_in[28]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_29 (.pad (usb_data[29]), .c2p (usb_data_out[29]), .c2p_en (usb_data_oe[29]), .p2c (usb_data_in[29]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_30 (.pad (usb_data[30]), .c2p (usb_data_out[30]), .c2p_en (usb_data_oe[30]), .p2c (usb_data_in[30]));
  sg13g2_IOPadInOut30mA u_pad_usb_data_31 (.pad (usb_data[31]), .c2p (usb_data_out[31]), .c2p_en (usb_data_oe[31]), .p2c (usb_data_in[31]));
  sg13g2_IOPadOut30mA u_pad_usb_addr_0 (.pad (usb_addr[0]), .c2p (usb_addr_out[0]));
  sg13g2_IOPadOut30mA u_pad_usb_addr_1 (.pad (usb_addr[1]), .c2p (usb_addr_out[1]));
  sg13g2_IOPadOut30mA u_pad_usb_rd_n (.pad (usb_rd_n), .c2p (usb_rd_n_out));
  sg13g2_IOPadOut30mA u_pad_usb_wr_n (.pad (usb_wr_n), .c2p (usb_wr_n_out));
  sg13g2_IOPadOut30mA u_pad_usb_oe_n (.pad (usb_oe_n), .c2p (usb_oe_n_out));
  sg13g2_IOPadOut30mA u_pad_usb_pktend_n (.pad (usb_pktend_n), .c2p (usb_pktend_n_out));
  sg13g2_IOPadIn u_pad_usb_ready (.pad (usb_ready), .p2c (usb_ready_in));

  // PCIe inbound
  sg13g2_IOPadIn u_pad_pcie_rx_clk (.pad (pcie_rx_clk), .p2c (pcie_rx_clk_in));
  sg13g2_IOPadIn u_pad_pcie_rx_data_0 (.pad (pcie_rx_data[0]), .p2c (pcie_rx_data_in[0]));
  sg13g2_IOPadIn u_pad_pcie_rx_data_1 (.pad (pcie_rx_data[1]), .p2c (pcie_rx_data_in[1]));
  sg13g2_IOPadIn u_pad_pcie_rx_data_2 (.pad (pcie_rx_data[2]), .p2c (pcie_rx_data_in[2]));
  sg13g2_IOPadIn u_pad_pcie_rx_data_3 (.pad (pcie_rx_data[3]), .p2c (pcie_rx_data_in[3]));
  sg13g2_IOPadIn u_pad_pcie_rx_data_4 (.pad (pcie_rx_data[4]), .p2c (pcie_rx_data_in[4]));
  sg13g2_IOPadIn u_pad_pcie_rx_data_5 (.pad (pcie_rx_data[5]), .p2c (pcie_rx_data_in[5]));
  sg13g2_IOPadIn u_pad_pcie_rx_data_6 (.pad (pcie_rx_data[6]), .p2c (pcie_rx_data_in[6]));
  sg13g2_IOPadIn u_pad_pcie_rx_data_7 (.pad (pcie_rx_data[7]), .p2c (pcie_rx_data_in[7]));
  sg13g2_IOPadIn u_pad_pcie_rx_valid (.pad (pcie_rx_valid), .p2c (pcie_rx_valid_in));
  sg13g2_IOPadIn u_pad_pcie_rx_last (.pad (pcie_rx_last), .p2c (pcie_rx_last_in));
  sg13g2_IOPadIn u_pad_pcie_tx_credit (.pad (pcie_tx_credit), .p2c (pcie_tx_credit_in));

  // Into 5 pF at the slow corner, 16 mA reaches the 50% point sooner than 30 mA (3.4 against 3.6 ns)
  // with half the switching current, and 4 mA needs 5.4 ns with a 7 ns edge. pcie_tx_clk has the
  // same pad as its data, so the pad delays cancel at the receiver.
  sg13g2_IOPadOut16mA u_pad_pcie_tx_clk (.pad (pcie_tx_clk), .c2p (pcie_tx_clk_out));
  sg13g2_IOPadOut16mA u_pad_pcie_tx_data_0 (.pad (pcie_tx_data[0]), .c2p (pcie_tx_data_out[0]));
  sg13g2_IOPadOut16mA u_pad_pcie_tx_data_1 (.pad (pcie_tx_data[1]), .c2p (pcie_tx_data_out[1]));
  sg13g2_IOPadOut16mA u_pad_pcie_tx_data_2 (.pad (pcie_tx_data[2]), .c2p (pcie_tx_data_out[2]));
  sg13g2_IOPadOut16mA u_pad_pcie_tx_data_3 (.pad (pcie_tx_data[3]), .c2p (pcie_tx_data_out[3]));
  sg13g2_IOPadOut16mA u_pad_pcie_tx_data_4 (.pad (pcie_tx_data[4]), .c2p (pcie_tx_data_out[4]));
  sg13g2_IOPadOut16mA u_pad_pcie_tx_data_5 (.pad (pcie_tx_data[5]), .c2p (pcie_tx_data_out[5]));
  sg13g2_IOPadOut16mA u_pad_pcie_tx_data_6 (.pad (pcie_tx_data[6]), .c2p (pcie_tx_data_out[6]));
  sg13g2_IOPadOut16mA u_pad_pcie_tx_data_7 (.pad (pcie_tx_data[7]), .c2p (pcie_tx_data_out[7]));
  sg13g2_IOPadOut16mA u_pad_pcie_tx_valid (.pad (pcie_tx_valid), .c2p (pcie_tx_valid_out));
  sg13g2_IOPadOut16mA u_pad_pcie_tx_last (.pad (pcie_tx_last), .c2p (pcie_tx_last_out));
  sg13g2_IOPadOut16mA u_pad_pcie_rx_credit (.pad (pcie_rx_credit), .c2p (pcie_rx_credit_out));

  // SPI
  sg13g2_IOPadIn u_pad_spi_sclk (.pad (spi_sclk), .p2c (spi_sclk_in));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (spi_cs_n_in));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad (spi_mosi), .p2c (spi_mosi_in));
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad (spi_miso), .c2p (spi_miso_out), .c2p_en (spi_miso_oe));

  // clock, reset, test and interrupt
  sg13g2_IOPadIn u_pad_core_clk (.pad (core_clk), .p2c (core_clk_in));
  sg13g2_IOPadIn u_pad_rst_n (.pad (rst_n), .p2c (rst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad (test_mode), .p2c (test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad (scan_en), .p2c (scan_en_in));
  sg13g2_IOPadOut16mA u_pad_irq (.pad (irq), .c2p (irq_out));

  // supply pads, one of each kind per edge
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // The scan chains end in the usb_data[7:4] output registers, so scan_out is left open.
  bridge_core #(
    .TAG_ENTRIES (16)
  ) u_core (
    .core_clk       (core_clk_in),
    .usb_clk        (usb_clk_in),
    .pcie_rx_clk    (pcie_rx_clk_in),
    .rst_n          (rst_n_in),
    .test_mode      (test_mode_in),
    .scan_en        (scan_en_in),
    .scan_in        (usb_data_in[3:0]),
    .scan_out       (),
    .usb_data_in    (usb_data_in),
    .usb_data_out   (usb_data_out),
    .usb_data_oe    (usb_data_oe),
    .usb_addr       (usb_addr_out),
    .usb_rd_n       (usb_rd_n_out),
    .usb_wr_n       (usb_wr_n_out),
    .usb_oe_n       (usb_oe_n_out),
    .usb_pktend_n   (usb_pktend_n_out),
    .usb_ready      (usb_ready_in),
    .pcie_rx_data   (pcie_rx_data_in),
    .pcie_rx_valid  (pcie_rx_valid_in),
    .pcie_rx_last   (pcie_rx_last_in),
    .pcie_tx_credit (pcie_tx_credit_in),
    .pcie_tx_clk    (pcie_tx_clk_out),
    .pcie_tx_data   (pcie_tx_data_out),
    .pcie_tx_valid  (pcie_tx_valid_out),
    .pcie_tx_last   (pcie_tx_last_out),
    .pcie_rx_credit (pcie_rx_credit_out),
    .spi_sclk       (spi_sclk_in),
    .spi_cs_n       (spi_cs_n_in),
    .spi_mosi       (spi_mosi_in),
    .spi_miso       (spi_miso_out),
    .spi_miso_oe    (spi_miso_oe),
    .irq            (irq_out)
  );

endmodule

// Watch gates of the crossings that the core writes: closed at idle, and each domain's copy of the
// root gate's enable held three cycles after it falls
`timescale 1ns/1ps

module watch_gate_tb;

  import bench_pkg::*;

  // clocks and pins
  real  core_period_ns = 8.333;
  real  usb_period_ns = 20.0;
  real  pcie_period_ns = 10.0;
  logic core_clk = 0;
  logic usb_clk = 0;
  logic pcie_rx_clk = 0;
  logic rst_n = 0;

  logic [7:0] pcie_rx_data = 0;
  logic       pcie_rx_valid = 0;
  logic       pcie_rx_last = 0;
  logic       pcie_tx_credit = 0;

  wire [31:0] usb_data;
  wire [1:0]  usb_addr;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;
  wire        usb_pktend_n;
  wire        pcie_tx_clk;
  wire [7:0]  pcie_tx_data;
  wire        pcie_tx_valid;
  wire        pcie_tx_last;
  wire        pcie_rx_credit;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        irq;

  bridge_chip dut (
    .usb_clk        (usb_clk),
    .usb_data       (usb_data),
    .usb_addr       (usb_addr),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .usb_pktend_n   (usb_pktend_n),
    .usb_ready      (1'b0),
    .pcie_rx_clk    (pcie_rx_clk),
    .pcie_rx_data   (pcie_rx_data),
    .pcie_rx_valid  (pcie_rx_valid),
    .pcie_rx_last   (pcie_rx_last),
    .pcie_tx_credit (pcie_tx_credit),
    .pcie_tx_clk    (pcie_tx_clk),
    .pcie_tx_data   (pcie_tx_data),
    .pcie_tx_valid  (pcie_tx_valid),
    .pcie_tx_last   (pcie_tx_last),
    .pcie_rx_credit (pcie_rx_credit),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .irq            (irq)
  );

  spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );


  localparam logic [7:0] REG_ID = 8'h00;

  // clocks
  initial begin
    #(3.1);
    forever #(core_period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(7.3);
    forever #(usb_period_ns / 2.0) usb_clk = !usb_clk;
  end

  initial begin
    #(1.7);
    forever #(pcie_period_ns / 2.0) pcie_rx_clk = !pcie_rx_clk;
  end

  int errors = 0;
  int report_limit = 20;

  function automatic void miss(string message);
    errors++;
    if (errors <= report_limit)
      $display("%0.1f ns ERROR %s", $realtime, message);
  endfunction

  // Probes by the specification's names: the root gate's enable, each domain's synchronized copy
  // of it and the copy held three cycles, and the watch clocks behind the two watch gates.
  wire root_enable = dut.u_core.u_clock_reset.root_enable;
  wire usb_domain_clk = dut.u_core.u_clock_reset.u_usb_run_hold.clk;
  wire usb_copy = dut.u_core.u_clock_reset.u_usb_run_hold.running_synced;
  wire usb_held = dut.u_core.u_clock_reset.u_usb_run_hold.held;
  wire pcie_domain_clk = dut.u_core.u_clock_reset.u_pcie_run_hold.clk;
  wire pcie_copy = dut.u_core.u_clock_reset.u_pcie_run_hold.running_synced;
  wire pcie_held = dut.u_core.u_clock_reset.u_pcie_run_hold.held;
  wire usb_watch_clk = dut.u_core.u_usb_fifo_port.usb_watch_clk;
  wire pcie_watch_clk = dut.u_core.u_tlp_unit.pcie_watch_clk;

  // Hold after each fall of a copy: the cycles of the domain's clock, from the edge at which the
  // copy falls, in which the held copy is still high. The specification asks for three. Each
  // edge here sees the values that the edge before it gave.
  bit checking = 0;
  int usb_falls = 0;
  int pcie_falls = 0;
  int usb_holding = -1;
  int pcie_holding = -1;
  logic usb_copy_before = 1;
  logic pcie_copy_before = 1;

  always @(posedge usb_domain_clk) begin
    if (checking && usb_holding >= 0) begin
      if (usb_held && !usb_copy)
        usb_holding++;
      else begin
        if (usb_copy === 1'b0 && usb_holding != 3)
          miss($sformatf("usb copy of root_enable held %0d cycles after it fell, expected 3", usb_holding));
        usb_holding = -1;
      end
    end
    if (checking && usb_copy_before === 1'b1 && usb_copy === 1'b0) begin
      usb_falls++;
      usb_holding = usb_held ? 1 : 0;
    end
    usb_copy_before = usb_copy;
  end

  always @(posedge pcie_domain_clk) begin
    if (checking && pcie_holding >= 0) begin
      if (pcie_held && !pcie_copy)
        pcie_holding++;
      else begin
        if (pcie_copy === 1'b0 && pcie_holding != 3)
          miss($sformatf("pcie copy of root_enable held %0d cycles after it fell, expected 3", pcie_holding));
        pcie_holding = -1;
      end
    end
    if (checking && pcie_copy_before === 1'b1 && pcie_copy === 1'b0) begin
      pcie_falls++;
      pcie_holding = pcie_held ? 1 : 0;
    end
    pcie_copy_before = pcie_copy;
  end

  // watch clock edges while counting
  bit counting = 0;
  int usb_watch_edges = 0;
  int pcie_watch_edges = 0;
  always @(posedge usb_watch_clk)
    if (counting)
      usb_watch_edges++;
  always @(posedge pcie_watch_clk)
    if (counting)
      pcie_watch_edges++;

  // an idle stretch: the root gate closed, no pin moving, and neither watch clock running
  task automatic idle_window(input string name);
    #(2000.0);
    if (root_enable !== 1'b0)
      miss($sformatf("%s: the root gate's enable is %b with the chip idle", name, root_enable));
    usb_watch_edges = 0;
    pcie_watch_edges = 0;
    counting = 1;
    #(3000.0);
    counting = 0;
    if (usb_watch_edges != 0)
      miss($sformatf("%s: the usb watch clock rose %0d times in 3 us at idle, expected none", name, usb_watch_edges));
    if (pcie_watch_edges != 0)
      miss($sformatf("%s: the pcie watch clock rose %0d times in 3 us at idle, expected none", name, pcie_watch_edges));
  endtask

  // sequence
  initial begin
    logic [31:0] value;
    test_name = "watch_gate";
    rst_n = 0;
    #(500.0);
    rst_n = 1;
    checking = 1;

    idle_window("after reset");

    // Each register read wakes the core for its frame; the copies then fall and are held.
    for (int round = 0; round < 6; round++) begin
      u_spi.read_register(REG_ID, value);
      if (value !== 32'h5542_0001)
        miss($sformatf("ID reads %h", value));
      idle_window($sformatf("after read %0d", round));
    end

    $display("holds: usb copy fell %0d times, pcie copy %0d times", usb_falls, pcie_falls);
    if (usb_falls < 6 || pcie_falls < 6)
      miss("the copies of root_enable did not fall after each read");
    if (errors == 0)
      $display("DIRECTED PASS");
    else begin
      $display("%0d errors", errors);
      $display("DIRECTED FAIL");
    end
    $finish;
  end

  initial begin
    #(1.0e6);
    $display("%0.1f ns watchdog", $realtime);
    $display("DIRECTED FAIL");
    $finish;
  end

endmodule

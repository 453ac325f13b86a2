// Clocks and resets of the core. The usb and pcie clocks come from their pads, or from core_clk in
// test mode. rst_n and the three soft resets are asserted asynchronously into each domain and
// released through a reset_sync there; in test mode every reset comes straight from rst_n.
// Each soft-reset pulse is stretched to 32 core_clk cycles (267 ns, over 13 usb_clk cycles), well
// above the three cycles of the far clock that async_fifo needs when only one side of it is reset.
// rst_n clears both sides of every crossing at once, so it needs no length in clock cycles here.
// The core clock passes a root gate, opened from a register one cycle after core_wake is seen. Only
// the core reset synchronizers and core_watch_clk stay ahead of it, and in test mode it stays open.
module clock_reset #(
  parameter STRETCH_LOG2 = 5
) (
  input  core_clk_in,
  input  usb_clk_in,
  input  pcie_clk_in,
  input  rst_n,
  input  test_mode,
  input  scan_en,
  input  core_wake,
  input  usb_soft_reset,
  input  pcie_soft_reset,
  input  core_soft_reset,
  output core_clk,
  output core_watch_clk,
  output usb_clk,
  output pcie_clk,
  output core_rst_n,
  output datapath_rst_n,
  output usb_rst_n,
  output usb_core_rst_n,
  output pcie_rst_n,
  output pcie_core_rst_n,
  output credit_rst_n,
  output soft_reset_busy,
  output usb_core_running,
  output pcie_core_running
);

  localparam USB  = 0;
  localparam PCIE = 1;
  localparam CORE = 2;

  assign core_watch_clk = core_clk_in;

  // root gate, open during the configuration reset
  reg root_enable;

  always @(posedge core_clk_in or negedge core_rst_n) begin
    if (!core_rst_n) begin
      root_enable <= 1'b1;
    end else begin
      root_enable <= core_wake;
    end
  end

  clock_gate u_root_gate (
    .clk         (core_clk_in),
    .enable      (root_enable),
    .test_enable (scan_en | test_mode),
    .gated_clk   (core_clk)
  );

  // The test clock muxes take the gated clock, so that their trunk is still at idle. The root
  // gate is open in test mode.
  clock_mux u_usb_clock_mux (
    .clk0    (usb_clk_in),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (usb_clk)
  );

  clock_mux u_pcie_clock_mux (
    .clk0    (pcie_clk_in),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (pcie_clk)
  );

  // configuration reset
  reset_sync u_core_reset_sync (
    .clk       (core_clk_in),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // soft-reset stretchers
  wire [2:0] soft_reset_request = {core_soft_reset, pcie_soft_reset, usb_soft_reset};
  wire [2:0] stretch_active;

  // The stretchers share one gate that opens on a request, while any of them counts and during reset
  wire stretch_clk;

  clock_gate u_stretch_gate (
    .clk         (core_clk),
    .enable      (|soft_reset_request | soft_reset_busy | ~core_rst_n),
    .test_enable (1'b0),
    .gated_clk   (stretch_clk)
  );

  genvar index;
  generate
    for (index = 0; index < 3; index = index + 1) begin : g_stretch
      reg                    active;
      reg [STRETCH_LOG2-1:0] count;

      always @(posedge stretch_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          active <= 1'b0;
          count  <= {STRETCH_LOG2{1'b0}};
        end else if (soft_reset_request[index]) begin
          active <= 1'b1;
          count  <= {STRETCH_LOG2{1'b0}};
        end else if (active) begin
          active <= ~&count;
          count  <= count + 1'b1;
        end
      end

      assign stretch_active[index] = active;
    end
  endgenerate

  assign soft_reset_busy = |stretch_active;

  // reset sources, stretchers masked in test mode
  wire [2:0] stretch_reset      = stretch_active & {3{~test_mode}};
  wire       datapath_source_n  = rst_n & ~stretch_reset[CORE];
  wire       pcie_source_n      = rst_n & ~stretch_reset[PCIE];

  // A core soft reset clears the whole usb domain too. Its usb half holds the next data-in word, the
  // phase and the order steps of IUs that the core half has dropped, and would send them later.
  wire       usb_source_n       = rst_n & ~stretch_reset[USB] & ~stretch_reset[CORE];

  // The core halves of the usb and pcie crossings clear on a core soft reset too.
  wire       usb_core_source_n  = rst_n & ~stretch_reset[USB] & ~stretch_reset[CORE];
  wire       pcie_core_source_n = rst_n & ~stretch_reset[PCIE] & ~stretch_reset[CORE];

  // core domain
  reset_sync u_datapath_reset_sync (
    .clk       (core_clk_in),
    .rst_n     (datapath_source_n),
    .test_mode (test_mode),
    .rst_n_out (datapath_rst_n)
  );

  reset_sync u_usb_core_reset_sync (
    .clk       (core_clk_in),
    .rst_n     (usb_core_source_n),
    .test_mode (test_mode),
    .rst_n_out (usb_core_rst_n)
  );

  reset_sync u_pcie_core_reset_sync (
    .clk       (core_clk_in),
    .rst_n     (pcie_core_source_n),
    .test_mode (test_mode),
    .rst_n_out (pcie_core_rst_n)
  );

  // usb domain
  reset_sync u_usb_reset_sync (
    .clk       (usb_clk),
    .rst_n     (usb_source_n),
    .test_mode (test_mode),
    .rst_n_out (usb_rst_n)
  );

  // pcie domain
  reset_sync u_pcie_reset_sync (
    .clk       (pcie_clk),
    .rst_n     (pcie_source_n),
    .test_mode (test_mode),
    .rst_n_out (pcie_rst_n)
  );

  reset_sync u_credit_reset_sync (
    .clk       (pcie_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (credit_rst_n)
  );

  // Copies of root_enable for the far sides of the crossings that the core writes. Their write
  // pointers move only on core_clk edges, which pass the root gate only while root_enable is high.
  run_hold u_usb_run_hold (
    .clk     (usb_clk),
    .rst_n   (usb_rst_n),
    .running (root_enable),
    .held    (usb_core_running)
  );

  // The pcie copy opens the watch gate of a crossing side that outlives pcie soft resets, so it
  // takes the credit reset.
  run_hold u_pcie_run_hold (
    .clk     (pcie_clk),
    .rst_n   (credit_rst_n),
    .running (root_enable),
    .held    (pcie_core_running)
  );

endmodule

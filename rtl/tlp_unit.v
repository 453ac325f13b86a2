// PCIe transaction unit: the pcie_clk half receives and sends TLP bytes and handles credits, and the
// core half executes inbound TLPs against the host memory window and builds outbound TLPs. The two
// halves meet in two async FIFOs whose core sides run on core_clk, the root-gated core clock, and
// not on the unit clock, so that an inbound TLP can raise busy while the unit clock is stopped. The
// inbound FIFO watches for words on core_watch_clk, which runs while core_clk is stopped.
module tlp_unit (
  input pcie_clk,
  input credit_rst_n,
  input pcie_rst_n,
  input [7:0] pcie_rx_data,
  input pcie_rx_valid,
  input pcie_rx_last,
  input test_mode,
  input core_running,
  input pcie_tx_credit,
  output pcie_tx_clk,
  output [7:0] pcie_tx_data,
  output pcie_tx_valid,
  output pcie_tx_last,
  output pcie_rx_credit,
  input core_clk,
  input core_watch_clk,
  output core_clock_needed,
  input clk,
  input clock_enable,
  output busy,
  input pcie_core_rst_n,
  input rst_n,
  input [63:16] window_base,
  input [63:12] ssd_bar,
  input [15:0] queue_id,
  input [15:0] requester_id,
  input queues_ready,
  input [7:0] page_write_allowed,
  input [7:0] page_read_allowed,
  output r_request,
  input r_grant,
  output r_write,
  output [11:0] r_address,
  output [63:0] r_write_data,
  output [7:0] r_byte_enable,
  input r_read_valid,
  input [63:0] r_read_data,
  output w_request,
  input w_grant,
  output w_write,
  output [11:0] w_address,
  output [63:0] w_write_data,
  output [7:0] w_byte_enable,
  output sq_chip_enable,
  output sq_write_enable,
  output [7:0] sq_address,
  output [63:0] sq_write_data,
  input [63:0] sq_read_data,
  output prp_chip_enable,
  output prp_write_enable,
  output [7:0] prp_address,
  output [63:0] prp_write_data,
  input [63:0] prp_read_data,
  output cq_chip_enable,
  output cq_write_enable,
  output [5:0] cq_address,
  output [63:0] cq_write_data,
  output [7:0] cq_byte_enable,
  input [63:0] cq_read_data,
  input builder_sq_request,
  output builder_sq_grant,
  input [7:0] builder_sq_address,
  input [63:0] builder_sq_data,
  input builder_prp_request,
  output builder_prp_grant,
  input [7:0] builder_prp_address,
  input [63:0] builder_prp_data,
  input memory_request,
  output memory_grant,
  input memory_write,
  input [15:0] memory_offset,
  input [63:0] memory_write_data,
  output memory_read_valid,
  output [63:0] memory_read_data,
  input sq_doorbell_request,
  output sq_doorbell_grant,
  input [15:0] sq_doorbell_value,
  input cq_doorbell_request,
  output cq_doorbell_grant,
  input [15:0] cq_doorbell_value,
  output cq_entry_valid,
  input cq_entry_ready,
  output [5:0] cq_entry_address,
  output [63:0] cq_entry_data,
  output [7:0] cq_entry_byte_enable,
  input mailbox_start,
  input [127:0] mailbox_header,
  input [31:0] mailbox_data,
  input mailbox_has_data,
  input mailbox_non_posted,
  output mailbox_done,
  output mailbox_status_error,
  output [31:0] mailbox_completion,
  output [31:0] mailbox_read_data,
  output window_error,
  output page_error,
  output unexpected_completion
);

  // forwarded clock
  assign pcie_tx_clk = pcie_clk;

  // pcie soft reset as seen by the credit logic
  wire pcie_up;
  sync_cell u_pcie_up_sync (
    .clk(pcie_clk),
    .rst_n(credit_rst_n),
    .d(pcie_rst_n),
    .q(pcie_up)
  );

  // A core soft reset empties the outbound crossing as well, so the transmitter sees either reset.
  // pcie_core_rst_n is sampled, not taken as a reset, because its users here outlive it.
  wire core_up;
  sync_cell u_core_up_sync (
    .clk(pcie_clk),
    .rst_n(credit_rst_n),
    .d(pcie_core_rst_n),
    .q(core_up)
  );

  wire crossing_up = pcie_up & core_up;

  // inbound path
  wire store_valid;
  wire store_ready;
  wire [32:0] store_data;
  tlp_receive u_receive (
    .pcie_clk(pcie_clk),
    .credit_rst_n(credit_rst_n),
    .pcie_up(pcie_up),
    .core_up(core_up),
    .pcie_rx_data(pcie_rx_data),
    .pcie_rx_valid(pcie_rx_valid),
    .pcie_rx_last(pcie_rx_last),
    .pcie_rx_credit(pcie_rx_credit),
    .store_valid(store_valid),
    .store_ready(store_ready),
    .store_data(store_data)
  );

  // The pcie sides of both crossings are reset with the credit logic that drives them, and are
  // emptied through the core side, whose reset follows both soft resets.
  wire inbound_valid;
  wire inbound_ready;
  wire [32:0] inbound_data;
  wire inbound_clock_needed;
  wire outbound_clock_needed;
  async_fifo #(.WIDTH(33), .DEPTH_LOG2(3)) u_inbound_fifo (
    .write_clk(pcie_clk),
    .write_rst_n(credit_rst_n),
    .write_valid(store_valid),
    .write_ready(store_ready),
    .write_data(store_data),
    .write_clock_needed(),
    .read_clk(core_clk),
    .read_watch_clk(core_watch_clk),
    .read_rst_n(pcie_core_rst_n),
    .read_valid(inbound_valid),
    .read_ready(inbound_ready),
    .read_data(inbound_data),
    .read_clock_needed(inbound_clock_needed)
  );

  // execution
  wire execute_ready;
  wire exec_request;
  wire exec_grant;
  wire exec_write;
  wire [1:0] exec_target;
  wire [7:0] exec_address;
  wire [63:0] exec_write_data;
  wire [7:0] exec_byte_enable;
  wire exec_read_valid;
  wire [63:0] exec_read_data;
  wire cpl_valid;
  wire cpl_ready;
  wire [31:0] cpl_data;
  wire cpl_last;
  wire completion_valid;
  wire [7:0] completion_tag;
  wire [31:0] completion_status;
  wire [31:0] completion_data;
  wire execute_active;

  // the FIFO runs on core_clk, so it may pop only in cycles with an edge of clk
  assign inbound_ready = execute_ready & clock_enable;

  tlp_execute u_execute (
    .clk(clk),
    .rst_n(pcie_core_rst_n),
    .in_valid(inbound_valid),
    .in_ready(execute_ready),
    .in_data(inbound_data[31:0]),
    .in_last(inbound_data[32]),
    .window_base(window_base),
    .requester_id(requester_id),
    .queues_ready(queues_ready),
    .page_write_allowed(page_write_allowed),
    .page_read_allowed(page_read_allowed),
    .w_request(w_request),
    .w_grant(w_grant),
    .w_address(w_address),
    .w_write_data(w_write_data),
    .w_byte_enable(w_byte_enable),
    .r_request(r_request),
    .r_grant(r_grant),
    .r_address(r_address),
    .r_read_valid(r_read_valid),
    .r_read_data(r_read_data),
    .queue_request(exec_request),
    .queue_grant(exec_grant),
    .queue_write(exec_write),
    .queue_target(exec_target),
    .queue_address(exec_address),
    .queue_write_data(exec_write_data),
    .queue_byte_enable(exec_byte_enable),
    .queue_read_valid(exec_read_valid),
    .queue_read_data(exec_read_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_last(cpl_last),
    .completion_valid(completion_valid),
    .completion_tag(completion_tag),
    .completion_status(completion_status),
    .completion_data(completion_data),
    .window_error(window_error),
    .page_error(page_error),
    .active(execute_active)
  );

  assign w_write = 1'b1;
  assign r_write = 1'b0;
  assign r_write_data = 64'h0;
  assign r_byte_enable = 8'h00;

  // queue memories
  wire queue_active;
  tlp_queue_memory u_queue_memory (
    .clk(clk),
    .rst_n(rst_n),
    .clock_enable(clock_enable),
    .exec_request(exec_request),
    .exec_grant(exec_grant),
    .exec_write(exec_write),
    .exec_target(exec_target),
    .exec_address(exec_address),
    .exec_write_data(exec_write_data),
    .exec_byte_enable(exec_byte_enable),
    .exec_read_valid(exec_read_valid),
    .exec_read_data(exec_read_data),
    .builder_sq_request(builder_sq_request),
    .builder_sq_grant(builder_sq_grant),
    .builder_sq_address(builder_sq_address),
    .builder_sq_data(builder_sq_data),
    .builder_prp_request(builder_prp_request),
    .builder_prp_grant(builder_prp_grant),
    .builder_prp_address(builder_prp_address),
    .builder_prp_data(builder_prp_data),
    .memory_request(memory_request),
    .memory_grant(memory_grant),
    .memory_write(memory_write),
    .memory_offset(memory_offset),
    .memory_write_data(memory_write_data),
    .memory_read_valid(memory_read_valid),
    .memory_read_data(memory_read_data),
    .cq_entry_valid(cq_entry_valid),
    .cq_entry_ready(cq_entry_ready),
    .cq_entry_address(cq_entry_address),
    .cq_entry_data(cq_entry_data),
    .cq_entry_byte_enable(cq_entry_byte_enable),
    .sq_chip_enable(sq_chip_enable),
    .sq_write_enable(sq_write_enable),
    .sq_address(sq_address),
    .sq_write_data(sq_write_data),
    .sq_read_data(sq_read_data),
    .prp_chip_enable(prp_chip_enable),
    .prp_write_enable(prp_write_enable),
    .prp_address(prp_address),
    .prp_write_data(prp_write_data),
    .prp_read_data(prp_read_data),
    .cq_chip_enable(cq_chip_enable),
    .cq_write_enable(cq_write_enable),
    .cq_address(cq_address),
    .cq_write_data(cq_write_data),
    .cq_byte_enable(cq_byte_enable),
    .cq_read_data(cq_read_data),
    .active(queue_active)
  );

  // The start pulse is caught on core_clk, because the unit clock may be stopped in its cycle.
  // The header and data stay in the mailbox registers until the request is done.
  wire mailbox_taken;
  reg mailbox_request;
  always @(posedge core_clk or negedge pcie_core_rst_n)
    if (!pcie_core_rst_n)
      mailbox_request <= 1'b0;
    else if (mailbox_start | mailbox_taken)
      mailbox_request <= mailbox_start;

  // outbound path
  wire outbound_valid;
  wire outbound_ready;
  wire [31:0] outbound_data;
  wire outbound_last;
  wire outbound_active;
  tlp_outbound u_outbound (
    .clk(clk),
    .rst_n(pcie_core_rst_n),
    .clock_enable(clock_enable),
    .ssd_bar(ssd_bar),
    .queue_id(queue_id),
    .requester_id(requester_id),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_last(cpl_last),
    .sq_doorbell_request(sq_doorbell_request),
    .sq_doorbell_grant(sq_doorbell_grant),
    .sq_doorbell_value(sq_doorbell_value),
    .cq_doorbell_request(cq_doorbell_request),
    .cq_doorbell_grant(cq_doorbell_grant),
    .cq_doorbell_value(cq_doorbell_value),
    .mailbox_start(mailbox_request),
    .mailbox_taken(mailbox_taken),
    .mailbox_header(mailbox_header),
    .mailbox_data(mailbox_data),
    .mailbox_has_data(mailbox_has_data),
    .mailbox_non_posted(mailbox_non_posted),
    .mailbox_done(mailbox_done),
    .mailbox_status_error(mailbox_status_error),
    .mailbox_completion(mailbox_completion),
    .mailbox_read_data(mailbox_read_data),
    .completion_valid(completion_valid),
    .completion_tag(completion_tag),
    .completion_status(completion_status),
    .completion_data(completion_data),
    .unexpected_completion(unexpected_completion),
    .out_valid(outbound_valid),
    .out_ready(outbound_ready),
    .out_data(outbound_data),
    .out_last(outbound_last),
    .active(outbound_active)
  );

  wire transmit_valid;
  wire transmit_ready;
  wire [32:0] transmit_data;

  // Watch clock of the outbound crossing's pcie side, open while the core can write, on a pop and
  // while the core side's reset is released, as in usb_fifo_port
  wire outbound_watch_needed;
  wire pcie_watch_clk;

  clock_gate u_watch_gate (
    .clk(pcie_clk),
    .enable(core_running | test_mode | (transmit_valid & transmit_ready) | outbound_watch_needed),
    .test_enable(1'b0),
    .gated_clk(pcie_watch_clk)
  );

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(6)) u_outbound_fifo (
    .write_clk(core_clk),
    .write_rst_n(pcie_core_rst_n),
    .write_valid(outbound_valid & clock_enable),
    .write_ready(outbound_ready),
    .write_data({outbound_last, outbound_data}),
    .write_clock_needed(outbound_clock_needed),
    .read_clk(pcie_clk),
    .read_watch_clk(pcie_watch_clk),
    .read_rst_n(credit_rst_n),
    .read_valid(transmit_valid),
    .read_ready(transmit_ready),
    .read_data(transmit_data),
    .read_clock_needed(outbound_watch_needed)
  );

  tlp_transmit u_transmit (
    .pcie_clk(pcie_clk),
    .credit_rst_n(credit_rst_n),
    .crossing_up(crossing_up),
    .pcie_tx_credit(pcie_tx_credit),
    .pcie_tx_data(pcie_tx_data),
    .pcie_tx_valid(pcie_tx_valid),
    .pcie_tx_last(pcie_tx_last),
    .fifo_valid(transmit_valid),
    .fifo_ready(transmit_ready),
    .fifo_data(transmit_data)
  );

  assign core_clock_needed = inbound_clock_needed | outbound_clock_needed;

  assign busy = inbound_valid | mailbox_request | execute_active | queue_active | outbound_active;

endmodule

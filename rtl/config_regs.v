// Configuration and status registers, the bring-up mailbox and the MEM access port. Register
// reads and writes come from the SPI slave, and reads return a cycle later. Everything here is
// cleared only by the chip reset, and the soft resets leave as one-cycle pulses.
module config_regs (
  input          core_clk,
  input          core_watch_clk,
  input          core_rst_n,
  output         clock_needed,

  // register port
  input          register_write,
  input          register_read,
  input  [7:0]   register_address,
  input  [31:0]  register_write_data,
  output [31:0]  register_read_data,

  // configuration
  output         queues_ready,
  output [63:16] window_base,
  output [63:12] ssd_bar,
  output [47:0]  capacity,
  output [31:0]  namespace_id,
  output [15:0]  queue_id,
  output [15:0]  requester_id,
  output [287:0] inquiry_data,

  // soft resets and status
  output         usb_soft_reset,
  output         pcie_soft_reset,
  output         core_soft_reset,
  input          soft_reset_busy,
  input          commands_outstanding,
  input  [7:0]   status_latency,
  input          status_latency_valid,
  input          window_error,
  input          page_error,
  input          unexpected_completion,
  output         irq,

  // mailbox
  output         mailbox_start,
  output [127:0] mailbox_header,
  output [31:0]  mailbox_data,
  output         mailbox_has_data,
  output         mailbox_non_posted,
  input          mailbox_done,
  input          mailbox_status_error,
  input  [31:0]  mailbox_completion,
  input  [31:0]  mailbox_read_data,

  // MEM access
  output         memory_request,
  input          memory_grant,
  output         memory_write,
  output [15:0]  memory_offset,
  output [63:0]  memory_write_data,
  input          memory_read_valid,
  input  [63:0]  memory_read_data
);

  localparam [7:0]  ADDRESS_ID              = 8'h00;
  localparam [7:0]  ADDRESS_CONTROL         = 8'h01;
  localparam [7:0]  ADDRESS_STATUS          = 8'h02;
  localparam [7:0]  ADDRESS_IRQ_ENABLE      = 8'h03;
  localparam [7:0]  ADDRESS_WINDOW_LOW      = 8'h04;
  localparam [7:0]  ADDRESS_WINDOW_HIGH     = 8'h05;
  localparam [7:0]  ADDRESS_BAR_LOW         = 8'h06;
  localparam [7:0]  ADDRESS_BAR_HIGH        = 8'h07;
  localparam [7:0]  ADDRESS_CAPACITY_LOW    = 8'h08;
  localparam [7:0]  ADDRESS_CAPACITY_HIGH   = 8'h09;
  localparam [7:0]  ADDRESS_NSID            = 8'h0A;
  localparam [7:0]  ADDRESS_QUEUE           = 8'h0B;
  localparam [7:0]  ADDRESS_STATUS_LATENCY  = 8'h0C;
  localparam [7:0]  ADDRESS_MBX_CONTROL     = 8'h20;
  localparam [7:0]  ADDRESS_MBX_DATA        = 8'h25;
  localparam [7:0]  ADDRESS_MBX_COMPLETION  = 8'h26;
  localparam [7:0]  ADDRESS_MBX_READ_DATA   = 8'h27;
  localparam [7:0]  ADDRESS_MEM_ADDRESS     = 8'h28;
  localparam [7:0]  ADDRESS_MEM_WRITE_LOW   = 8'h29;
  localparam [7:0]  ADDRESS_MEM_WRITE_HIGH  = 8'h2A;
  localparam [7:0]  ADDRESS_MEM_CONTROL     = 8'h2B;
  localparam [7:0]  ADDRESS_MEM_READ_LOW    = 8'h2C;
  localparam [7:0]  ADDRESS_MEM_READ_HIGH   = 8'h2D;
  localparam [31:0] IDENTIFICATION          = 32'h55420001;

  // mailbox results
  localparam [1:0] RESULT_DONE  = 2'd0;
  localparam [1:0] RESULT_ERROR = 2'd1;
  localparam [1:0] RESULT_RESET = 2'd2;

  reg          queues_ready_q;
  reg  [63:16] window_base_q;
  reg  [63:12] ssd_bar_q;
  reg  [47:0]  capacity_q;
  reg  [31:0]  namespace_id_q;
  reg  [15:0]  queue_id_q;
  reg  [15:0]  requester_id_q;
  wire [287:0] inquiry_words;
  reg  [3:0]   events_q;
  reg  [3:0]   irq_enable_q;
  reg          irq_q;
  reg  [7:0]   status_latency_q;
  reg          usb_soft_reset_q;
  reg          pcie_soft_reset_q;
  reg          core_soft_reset_q;
  reg  [31:0]  read_data_q;

  reg          mailbox_busy_q;
  reg          mailbox_start_q;
  reg  [1:0]   mailbox_result_q;
  reg          mailbox_has_data_q;
  reg          mailbox_non_posted_q;
  wire [127:0] mailbox_header_words;
  reg  [31:0]  mailbox_data_q;
  reg  [31:0]  mailbox_completion_q;
  reg  [31:0]  mailbox_read_data_q;

  reg          memory_request_q;
  reg          memory_write_q;
  reg          memory_read_waiting_q;
  reg  [15:0]  memory_offset_q;
  reg  [63:0]  memory_write_data_q;
  reg  [63:0]  memory_read_data_q;

  // write decode
  wire write_control;
  wire queue_reset;
  wire mailbox_writable;
  wire memory_busy;
  wire memory_writable;
  wire mailbox_accept;
  wire mailbox_finished;
  wire mailbox_reset_end;

  assign write_control     = register_write & (register_address == ADDRESS_CONTROL);
  assign queue_reset       = write_control & (register_write_data[2] | register_write_data[3]);
  assign mailbox_writable  = register_write & ~mailbox_busy_q;
  assign memory_busy       = memory_request_q | memory_read_waiting_q;
  assign memory_writable   = register_write & ~memory_busy;

  // A start during a soft reset would be lost in the reset tlp_unit, so it is refused
  assign mailbox_accept    = mailbox_writable & (register_address == ADDRESS_MBX_CONTROL) & register_write_data[0] & ~soft_reset_busy;
  assign mailbox_finished  = mailbox_busy_q & mailbox_done;
  assign mailbox_reset_end = mailbox_busy_q & ~mailbox_done & queue_reset;

  // Every register here but the irq pad register sits behind one gate that opens on a register
  // access, an event, a latency report, a soft-reset pulse or while a mailbox or memory request is
  // open. The registers loaded only by a register write sit behind a second gate that opens in the
  // cycle of the write. Both are open during reset as well, like the unit gates, so that the
  // simulator applies the reset values. Their test enables are tied off and the scan swap moves
  // them to scan_en. irq_q stays on core_watch_clk, because its output budget leaves no room for a
  // gated branch.
  wire config_active = register_write | register_read | mailbox_busy_q | memory_busy
                     | unexpected_completion | page_error | window_error | status_latency_valid
                     | usb_soft_reset_q | pcie_soft_reset_q | core_soft_reset_q;
  wire config_clk;
  wire write_clk;

  assign clock_needed = config_active;

  clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_active | ~core_rst_n),
    .test_enable (1'b0),
    .gated_clk   (config_clk)
  );

  clock_gate u_write_gate (
    .clk         (config_clk),
    .enable      (register_write | ~core_rst_n),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  // ---------------------------------------------------------------------------------------------
  // control and soft resets

  always @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queues_ready_q <= 1'b0;
    end else if (write_control) begin
      queues_ready_q <= register_write_data[0] & ~queue_reset;
    end
  end

  always @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      usb_soft_reset_q  <= 1'b0;
      pcie_soft_reset_q <= 1'b0;
      core_soft_reset_q <= 1'b0;
    end else begin
      usb_soft_reset_q  <= write_control & register_write_data[1];
      pcie_soft_reset_q <= write_control & register_write_data[2];
      core_soft_reset_q <= write_control & register_write_data[3];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // events, interrupt and latency

  wire [3:0] event_pulses;
  wire       status_write;
  wire [3:0] events_cleared;

  assign event_pulses   = {unexpected_completion, mailbox_finished | mailbox_reset_end, page_error, window_error};
  assign status_write   = register_write & (register_address == ADDRESS_STATUS);
  assign events_cleared = status_write ? events_q & ~register_write_data[11:8] : events_q;

  // a new event wins over its clearing write
  always @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      events_q <= 4'b0000;
    end else if (status_write || event_pulses != 4'b0000) begin
      events_q <= events_cleared | event_pulses;
    end
  end

  always @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_enable_q <= 4'b0000;
    end else if (register_write && register_address == ADDRESS_IRQ_ENABLE) begin
      irq_enable_q <= register_write_data[11:8];
    end
  end

  always @(posedge core_watch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(events_q & irq_enable_q);
    end
  end

  // longest latency, restarted by any write
  wire       latency_write;
  wire [7:0] latency_base;
  wire       latency_longer;

  assign latency_write  = register_write & (register_address == ADDRESS_STATUS_LATENCY);
  assign latency_base   = latency_write ? 8'd0 : status_latency_q;
  assign latency_longer = status_latency_valid & (status_latency > latency_base);

  always @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_latency_q <= 8'd0;
    end else if (latency_write || latency_longer) begin
      status_latency_q <= latency_longer ? status_latency : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // configuration

  always @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_base_q <= 48'd0;
    end else if (register_write && register_address == ADDRESS_WINDOW_LOW) begin
      window_base_q[31:16] <= register_write_data[31:16];
    end else if (register_write && register_address == ADDRESS_WINDOW_HIGH) begin
      window_base_q[63:32] <= register_write_data;
    end
  end

  always @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ssd_bar_q <= 52'd0;
    end else if (register_write && register_address == ADDRESS_BAR_LOW) begin
      ssd_bar_q[31:12] <= register_write_data[31:12];
    end else if (register_write && register_address == ADDRESS_BAR_HIGH) begin
      ssd_bar_q[63:32] <= register_write_data;
    end
  end

  always @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capacity_q <= 48'd0;
    end else if (register_write && register_address == ADDRESS_CAPACITY_LOW) begin
      capacity_q[31:0] <= register_write_data;
    end else if (register_write && register_address == ADDRESS_CAPACITY_HIGH) begin
      capacity_q[47:32] <= register_write_data[15:0];
    end
  end

  always @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      namespace_id_q <= 32'd1;
    end else if (register_write && register_address == ADDRESS_NSID) begin
      namespace_id_q <= register_write_data;
    end
  end

  always @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_id_q     <= 16'd1;
      requester_id_q <= 16'd0;
    end else if (register_write && register_address == ADDRESS_QUEUE) begin
      queue_id_q     <= register_write_data[15:0];
      requester_id_q <= register_write_data[31:16];
    end
  end

  // INQUIRY0 to INQUIRY8 at 10h to 18h
  genvar word;
  generate
    for (word = 0; word < 9; word = word + 1) begin : g_inquiry
      localparam [7:0] ADDRESS = 8'h10 + word;

      reg [31:0] value_q;

      always @(posedge write_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          value_q <= 32'd0;
        end else if (register_write && register_address == ADDRESS) begin
          value_q <= register_write_data;
        end
      end

      assign inquiry_words[word*32 +: 32] = value_q;
    end
  endgenerate

  // ---------------------------------------------------------------------------------------------
  // mailbox

  always @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mailbox_busy_q <= 1'b0;
    end else if (mailbox_accept) begin
      mailbox_busy_q <= 1'b1;
    end else if (mailbox_finished || mailbox_reset_end) begin
      mailbox_busy_q <= 1'b0;
    end
  end

  always @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mailbox_start_q <= 1'b0;
    end else begin
      mailbox_start_q <= mailbox_accept;
    end
  end

  always @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mailbox_result_q <= RESULT_DONE;
    end else if (mailbox_finished) begin
      mailbox_result_q <= mailbox_status_error ? RESULT_ERROR : RESULT_DONE;
    end else if (mailbox_reset_end) begin
      mailbox_result_q <= RESULT_RESET;
    end else if (mailbox_writable && register_address == ADDRESS_MBX_CONTROL) begin
      mailbox_result_q <= register_write_data[0] ? RESULT_DONE : register_write_data[3:2];
    end
  end

  always @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mailbox_has_data_q   <= 1'b0;
      mailbox_non_posted_q <= 1'b0;
    end else if (mailbox_writable && register_address == ADDRESS_MBX_CONTROL) begin
      mailbox_has_data_q   <= register_write_data[4];
      mailbox_non_posted_q <= register_write_data[5];
    end
  end

  // MBX_HEADER0 to MBX_HEADER3 at 21h to 24h, DW0 in the top bits
  genvar header_word;
  generate
    for (header_word = 0; header_word < 4; header_word = header_word + 1) begin : g_mailbox_header
      localparam [7:0] ADDRESS = 8'h21 + header_word;

      reg [31:0] value_q;

      always @(posedge write_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          value_q <= 32'd0;
        end else if (mailbox_writable && register_address == ADDRESS) begin
          value_q <= register_write_data;
        end
      end

      assign mailbox_header_words[(3-header_word)*32 +: 32] = value_q;
    end
  endgenerate

  always @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mailbox_data_q <= 32'd0;
    end else if (mailbox_writable && register_address == ADDRESS_MBX_DATA) begin
      mailbox_data_q <= register_write_data;
    end
  end

  always @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mailbox_completion_q <= 32'd0;
      mailbox_read_data_q  <= 32'd0;
    end else if (mailbox_finished) begin
      mailbox_completion_q <= mailbox_completion;
      mailbox_read_data_q  <= mailbox_read_data;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // MEM access

  wire memory_start;
  wire memory_granted;

  assign memory_start   = memory_writable & (register_address == ADDRESS_MEM_CONTROL) & (register_write_data[0] | register_write_data[1]);
  assign memory_granted = memory_request_q & memory_grant;

  // A core or pcie soft reset ends an access in progress, since both reset the memory port of tlp_unit
  always @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_request_q <= 1'b0;
    end else if (memory_start) begin
      memory_request_q <= 1'b1;
    end else if (memory_granted || core_soft_reset_q || pcie_soft_reset_q) begin
      memory_request_q <= 1'b0;
    end
  end

  always @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_write_q <= 1'b0;
    end else if (memory_start) begin
      memory_write_q <= register_write_data[0];
    end
  end

  always @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_read_waiting_q <= 1'b0;
    end else if (memory_granted && !memory_write_q) begin
      memory_read_waiting_q <= 1'b1;
    end else if (memory_read_valid || core_soft_reset_q || pcie_soft_reset_q) begin
      memory_read_waiting_q <= 1'b0;
    end
  end

  always @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_read_data_q <= 64'd0;
    end else if (memory_read_waiting_q && memory_read_valid) begin
      memory_read_data_q <= memory_read_data;
    end
  end

  always @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_offset_q <= 16'd0;
    end else if (memory_writable && register_address == ADDRESS_MEM_ADDRESS) begin
      memory_offset_q <= register_write_data[15:0];
    end
  end

  always @(posedge write_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_write_data_q <= 64'd0;
    end else if (memory_writable && register_address == ADDRESS_MEM_WRITE_LOW) begin
      memory_write_data_q[31:0] <= register_write_data;
    end else if (memory_writable && register_address == ADDRESS_MEM_WRITE_HIGH) begin
      memory_write_data_q[63:32] <= register_write_data;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // read mux

  reg [31:0] read_value;

  always @(*) begin
    case (register_address)
      ADDRESS_ID:             read_value = IDENTIFICATION;
      ADDRESS_CONTROL:        read_value = {31'd0, queues_ready_q};
      ADDRESS_STATUS:         read_value = {20'd0, events_q, 6'd0, commands_outstanding, soft_reset_busy};
      ADDRESS_IRQ_ENABLE:     read_value = {20'd0, irq_enable_q, 8'd0};
      ADDRESS_WINDOW_LOW:     read_value = {window_base_q[31:16], 16'd0};
      ADDRESS_WINDOW_HIGH:    read_value = window_base_q[63:32];
      ADDRESS_BAR_LOW:        read_value = {ssd_bar_q[31:12], 12'd0};
      ADDRESS_BAR_HIGH:       read_value = ssd_bar_q[63:32];
      ADDRESS_CAPACITY_LOW:   read_value = capacity_q[31:0];
      ADDRESS_CAPACITY_HIGH:  read_value = {16'd0, capacity_q[47:32]};
      ADDRESS_NSID:           read_value = namespace_id_q;
      ADDRESS_QUEUE:          read_value = {requester_id_q, queue_id_q};
      ADDRESS_STATUS_LATENCY: read_value = {24'd0, status_latency_q};
      8'h10:                  read_value = inquiry_words[31:0];
      8'h11:                  read_value = inquiry_words[63:32];
      8'h12:                  read_value = inquiry_words[95:64];
      8'h13:                  read_value = inquiry_words[127:96];
      8'h14:                  read_value = inquiry_words[159:128];
      8'h15:                  read_value = inquiry_words[191:160];
      8'h16:                  read_value = inquiry_words[223:192];
      8'h17:                  read_value = inquiry_words[255:224];
      8'h18:                  read_value = inquiry_words[287:256];
      ADDRESS_MBX_CONTROL:    read_value = {26'd0, mailbox_non_posted_q, mailbox_has_data_q, mailbox_result_q, 1'b0, mailbox_busy_q};
      8'h21:                  read_value = mailbox_header_words[127:96];
      8'h22:                  read_value = mailbox_header_words[95:64];
      8'h23:                  read_value = mailbox_header_words[63:32];
      8'h24:                  read_value = mailbox_header_words[31:0];
      ADDRESS_MBX_DATA:       read_value = mailbox_data_q;
      ADDRESS_MBX_COMPLETION: read_value = mailbox_completion_q;
      ADDRESS_MBX_READ_DATA:  read_value = mailbox_read_data_q;
      ADDRESS_MEM_ADDRESS:    read_value = {16'd0, memory_offset_q};
      ADDRESS_MEM_WRITE_LOW:  read_value = memory_write_data_q[31:0];
      ADDRESS_MEM_WRITE_HIGH: read_value = memory_write_data_q[63:32];
      ADDRESS_MEM_CONTROL:    read_value = {30'd0, memory_read_waiting_q | (memory_request_q & ~memory_write_q), memory_request_q & memory_write_q};
      ADDRESS_MEM_READ_LOW:   read_value = memory_read_data_q[31:0];
      ADDRESS_MEM_READ_HIGH:  read_value = memory_read_data_q[63:32];
      default:                read_value = 32'd0;
    endcase
  end

  always @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data_q <= 32'd0;
    end else if (register_read) begin
      read_data_q <= read_value;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // outputs

  assign register_read_data = read_data_q;
  assign queues_ready       = queues_ready_q;
  assign window_base        = window_base_q;
  assign ssd_bar            = ssd_bar_q;
  assign capacity           = capacity_q;
  assign namespace_id       = namespace_id_q;
  assign queue_id           = queue_id_q;
  assign requester_id       = requester_id_q;
  assign inquiry_data       = inquiry_words;
  assign usb_soft_reset     = usb_soft_reset_q;
  assign pcie_soft_reset    = pcie_soft_reset_q;
  assign core_soft_reset    = core_soft_reset_q;
  assign irq                = irq_q;
  assign mailbox_start      = mailbox_start_q;
  assign mailbox_header     = mailbox_header_words;
  assign mailbox_data       = mailbox_data_q;
  assign mailbox_has_data   = mailbox_has_data_q;
  assign mailbox_non_posted = mailbox_non_posted_q;
  assign memory_request     = memory_request_q;
  assign memory_write       = memory_write_q;
  assign memory_offset      = memory_offset_q;
  assign memory_write_data  = memory_write_data_q;

endmodule

// USB FIFO bus side of the bridge. A usb_clk state machine shares the bus in visits: it selects
// one endpoint FIFO, moves words while usb_ready allows, and after a burst limit or a stall moves
// on to the next FIFO with work, in round-robin order. Words cross to and from the core through
// async FIFOs, and an order queue replays on the bus the order in which the core pushed ready IUs,
// status IUs and data-in phase starts and ends. Reads never go past what is owed to the bridge: the
// words of the current command IU, whose length is known once its first word is captured, or the
// data-out allowance that the core has granted.
module usb_fifo_port (
  input         usb_clk,
  input         usb_rst_n,
  input         core_clk,
  input         core_watch_clk,
  input         usb_core_rst_n,
  input         test_mode,
  input         core_running,
  output        core_clock_needed,

  // pads
  input  [31:0] usb_data_in,
  output [31:0] usb_data_out,
  output [31:0] usb_data_oe,
  output [1:0]  usb_addr,
  output        usb_rd_n,
  output        usb_wr_n,
  output        usb_oe_n,
  output        usb_pktend_n,
  input         usb_ready,

  // core side
  output        command_valid,
  input         command_ready,
  output [31:0] command_word,
  output        data_out_valid,
  input         data_out_ready,
  output [31:0] data_out_word,
  output        data_out_marker,
  input         data_out_allow_valid,
  output        data_out_allow_ready,
  input  [9:0]  data_out_allow_words,
  input         data_out_allow_withdraw,
  input         data_in_valid,
  output        data_in_ready,
  input  [31:0] data_in_word,
  input         data_in_last,
  input         data_in_empty,
  input         ready_iu_valid,
  output        ready_iu_ready,
  input         ready_iu_write,
  input  [15:0] ready_iu_tag,
  input         status_iu_valid,
  output        status_iu_ready,
  input  [1:0]  status_iu_kind,
  input  [15:0] status_iu_tag,
  input  [7:0]  status_iu_status,
  input  [23:0] status_iu_sense,
  input  [7:0]  status_iu_response,
  output        order_queued
);

  localparam [1:0]  COMMAND     = 2'd0;
  localparam [1:0]  STATUS      = 2'd1;
  localparam [1:0]  DATA_IN     = 2'd2;
  localparam [1:0]  DATA_OUT    = 2'd3;
  localparam [5:0]  BURST_LIMIT = 6'd32;
  localparam [31:0] SCAN_OUTPUT_ENABLE = 32'h000000F0;

  // ---------------------------------------------------------------------------------------------
  // core half

  wire order_write_ready;
  wire ready_queue_write_ready;
  wire status_queue_write_ready;
  wire data_in_queue_write_ready;
  wire token_needed;
  wire ready_event;
  wire status_event;
  wire data_event;
  wire start_event;
  wire end_event;
  wire [7:0] status_code;
  reg  core_phase_open_q;

  // A data-in word that opens or ends a phase also needs a slot in the order queue
  assign token_needed    = ~core_phase_open_q | data_in_last;
  assign ready_iu_ready  = ready_queue_write_ready & order_write_ready;
  assign status_iu_ready = status_queue_write_ready & order_write_ready;
  assign data_in_ready   = data_in_queue_write_ready & (order_write_ready | ~token_needed);

  assign ready_event  = ready_iu_valid & ready_iu_ready;
  assign status_event = status_iu_valid & status_iu_ready;
  assign data_event   = data_in_valid & data_in_ready;
  assign start_event  = data_event & ~core_phase_open_q;
  assign end_event    = data_event & data_in_last;

  assign status_code = status_iu_kind == 2'd2 ? status_iu_response : status_iu_status;

  // phase tracking
  always @(posedge core_clk or negedge usb_core_rst_n) begin
    if (!usb_core_rst_n) begin
      core_phase_open_q <= 1'b0;
    end else if (data_event) begin
      core_phase_open_q <= ~data_in_last;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // crossings

  wire        command_landing_valid;
  wire        command_landing_ready;
  wire [31:0] command_landing_word;
  wire        data_out_landing_valid;
  wire        data_out_landing_ready;
  wire [32:0] data_out_landing_word;
  wire        order_head_valid;
  wire [3:0]  order_head_mask;
  wire        order_head_pop;
  wire        ready_head_valid;
  wire [16:0] ready_head;
  wire        ready_head_pop;
  wire        status_head_valid;
  wire [49:0] status_head;
  wire        status_head_pop;
  wire        data_in_head_valid;
  wire [33:0] data_in_head;
  wire        data_in_head_pop;
  wire        allowance_head_valid;
  wire [10:0] allowance_head;
  wire        allowance_head_pop;

  // core-side clock requests of the crossings
  wire command_clock_needed;
  wire data_out_clock_needed;
  wire allowance_clock_needed;
  wire order_clock_needed;
  wire ready_clock_needed;
  wire status_clock_needed;
  wire data_in_clock_needed;

  // Watch clock of the crossings that the core writes: their pointer synchronizers and data flags
  // need edges while the core can write (core_running), on a pop, and while a core-side reset is
  // released. Test mode keeps it open, since the root gate is open there too.
  wire allowance_watch_needed;
  wire order_watch_needed;
  wire ready_watch_needed;
  wire status_watch_needed;
  wire data_in_watch_needed;
  wire usb_watch_clk;

  clock_gate u_watch_gate (
    .clk         (usb_clk),
    .enable      (core_running | test_mode
                | allowance_head_pop | order_head_pop | ready_head_pop | status_head_pop | data_in_head_pop
                | allowance_watch_needed | order_watch_needed | ready_watch_needed | status_watch_needed
                | data_in_watch_needed),
    .test_enable (1'b0),
    .gated_clk   (usb_watch_clk)
  );

  // The order queue empties only as its steps are done on the bus, so while it holds an entry a
  // data-in end handed to it may still be lost to a usb reset.
  assign order_queued = order_clock_needed;

  assign core_clock_needed = command_clock_needed | data_out_clock_needed | allowance_clock_needed
                           | order_clock_needed | ready_clock_needed | status_clock_needed
                           | data_in_clock_needed;

  async_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (4)
  ) u_command_queue (
    .write_clk   (usb_clk),
    .write_rst_n (usb_rst_n),
    .write_valid (command_landing_valid),
    .write_ready (command_landing_ready),
    .write_data  (command_landing_word),
    .write_clock_needed (),
    .read_clk    (core_clk),
    .read_watch_clk (core_watch_clk),
    .read_rst_n  (usb_core_rst_n),
    .read_valid  (command_valid),
    .read_ready  (command_ready),
    .read_data   (command_word),
    .read_clock_needed (command_clock_needed)
  );

  // The top bit marks the end of an aborted command's words.
  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (4)
  ) u_data_out_queue (
    .write_clk   (usb_clk),
    .write_rst_n (usb_rst_n),
    .write_valid (data_out_landing_valid),
    .write_ready (data_out_landing_ready),
    .write_data  (data_out_landing_word),
    .write_clock_needed (),
    .read_clk    (core_clk),
    .read_watch_clk (core_watch_clk),
    .read_rst_n  (usb_core_rst_n),
    .read_valid  (data_out_valid),
    .read_ready  (data_out_ready),
    .read_data   ({data_out_marker, data_out_word}),
    .read_clock_needed (data_out_clock_needed)
  );

  // data-out allowance, one entry per write page, or a withdrawal of all that is left
  async_fifo #(
    .WIDTH      (11),
    .DEPTH_LOG2 (2)
  ) u_allowance_queue (
    .write_clk   (core_clk),
    .write_rst_n (usb_core_rst_n),
    .write_valid (data_out_allow_valid),
    .write_ready (data_out_allow_ready),
    .write_data  ({data_out_allow_withdraw, data_out_allow_words}),
    .write_clock_needed (allowance_clock_needed),
    .read_clk    (usb_clk),
    .read_watch_clk (usb_watch_clk),
    .read_rst_n  (usb_rst_n),
    .read_valid  (allowance_head_valid),
    .read_ready  (allowance_head_pop),
    .read_data   (allowance_head),
    .read_clock_needed (allowance_watch_needed)
  );

  // order queue: one entry per core cycle with an event, bits ready, start, end, status
  async_fifo #(
    .WIDTH      (4),
    .DEPTH_LOG2 (5)
  ) u_order_queue (
    .write_clk   (core_clk),
    .write_rst_n (usb_core_rst_n),
    .write_valid (ready_event | status_event | start_event | end_event),
    .write_ready (order_write_ready),
    .write_data  ({status_event, end_event, start_event, ready_event}),
    .write_clock_needed (order_clock_needed),
    .read_clk    (usb_clk),
    .read_watch_clk (usb_watch_clk),
    .read_rst_n  (usb_rst_n),
    .read_valid  (order_head_valid),
    .read_ready  (order_head_pop),
    .read_data   (order_head_mask),
    .read_clock_needed (order_watch_needed)
  );

  async_fifo #(
    .WIDTH      (17),
    .DEPTH_LOG2 (3)
  ) u_ready_queue (
    .write_clk   (core_clk),
    .write_rst_n (usb_core_rst_n),
    .write_valid (ready_iu_valid & order_write_ready),
    .write_ready (ready_queue_write_ready),
    .write_data  ({ready_iu_write, ready_iu_tag}),
    .write_clock_needed (ready_clock_needed),
    .read_clk    (usb_clk),
    .read_watch_clk (usb_watch_clk),
    .read_rst_n  (usb_rst_n),
    .read_valid  (ready_head_valid),
    .read_ready  (ready_head_pop),
    .read_data   (ready_head),
    .read_clock_needed (ready_watch_needed)
  );

  async_fifo #(
    .WIDTH      (50),
    .DEPTH_LOG2 (3)
  ) u_status_queue (
    .write_clk   (core_clk),
    .write_rst_n (usb_core_rst_n),
    .write_valid (status_iu_valid & order_write_ready),
    .write_ready (status_queue_write_ready),
    .write_data  ({status_iu_kind, status_iu_tag, status_code, status_iu_sense}),
    .write_clock_needed (status_clock_needed),
    .read_clk    (usb_clk),
    .read_watch_clk (usb_watch_clk),
    .read_rst_n  (usb_rst_n),
    .read_valid  (status_head_valid),
    .read_ready  (status_head_pop),
    .read_data   (status_head),
    .read_clock_needed (status_watch_needed)
  );

  async_fifo #(
    .WIDTH      (34),
    .DEPTH_LOG2 (4)
  ) u_data_in_queue (
    .write_clk   (core_clk),
    .write_rst_n (usb_core_rst_n),
    .write_valid (data_in_valid & (order_write_ready | ~token_needed)),
    .write_ready (data_in_queue_write_ready),
    .write_data  ({data_in_empty, data_in_last, data_in_word}),
    .write_clock_needed (data_in_clock_needed),
    .read_clk    (usb_clk),
    .read_watch_clk (usb_watch_clk),
    .read_rst_n  (usb_rst_n),
    .read_valid  (data_in_head_valid),
    .read_ready  (data_in_head_pop),
    .read_data   (data_in_head),
    .read_clock_needed (data_in_watch_needed)
  );

  // ---------------------------------------------------------------------------------------------
  // pad registers, ungated and loaded in every cycle

  reg        io_ready_q;
  reg [31:0] io_data_in_q;
  reg [1:0]  io_addr_q;
  reg        io_read_n_q;
  reg        io_write_n_q;
  reg        io_output_enable_n_q;
  reg        io_packet_end_n_q;
  reg [31:0] io_data_out_q;
  reg [31:0] io_data_enable_q;

  assign usb_addr     = io_addr_q;
  assign usb_rd_n     = io_read_n_q;
  assign usb_wr_n     = io_write_n_q;
  assign usb_oe_n     = io_output_enable_n_q;
  assign usb_pktend_n = io_packet_end_n_q;
  assign usb_data_out = io_data_out_q;
  assign usb_data_oe  = io_data_enable_q;

  // ---------------------------------------------------------------------------------------------
  // usb side state

  reg [1:0]  channel_q;
  reg [1:0]  channel_age_q;
  reg [5:0]  burst_count_q;
  reg        read_strobe_q;
  reg        capture_valid_q;
  reg        capture_data_out_q;
  reg        read_first_q;
  reg        capture_first_q;
  reg [3:0]  iu_words_left_q;
  reg [13:0] allowance_left_q;
  reg        marker_pending_q;
  reg [1:0]  fence_q;
  reg        bus_released_q;
  reg        bus_released_previous_q;
  reg [3:0]  order_done_q;
  reg [3:0]  iu_index_q;
  reg [4:0]  ends_written_q;
  reg        phase_permitted_q;
  reg        phase_open_q;
  reg        pending_valid_q;
  reg [31:0] pending_word_q;
  reg        pending_last_q;
  reg        pending_empty_q;

  // order queue head: one step at a time, in the order ready, start, end, status
  wire [3:0] order_pending;
  wire       step_ready;
  wire       step_start;
  wire       step_end;
  wire       step_status;
  wire       end_taken;
  wire       ready_sent;
  wire       status_finished;
  wire [3:0] order_done_now;
  wire [3:0] order_done_all;

  assign order_pending = order_head_valid ? order_head_mask & ~order_done_q : 4'b0000;
  assign step_ready    = order_pending[0];
  assign step_start    = order_pending[1] & ~order_pending[0];
  assign step_end      = order_pending[2] & ~|order_pending[1:0];
  assign step_status   = order_pending[3] & ~|order_pending[2:0];

  // status channel source
  wire [31:0] iu_word;
  wire        iu_last;
  wire        status_word_available;

  usb_iu_builder u_iu_builder (
    .ready_iu     (step_ready),
    .ready_write  (ready_head[16]),
    .ready_tag    (ready_head[15:0]),
    .status_kind  (status_head[49:48]),
    .status_tag   (status_head[47:32]),
    .status_code  (status_head[31:24]),
    .status_sense (status_head[23:0]),
    .word_index   (iu_index_q),
    .word         (iu_word),
    .last         (iu_last)
  );

  assign status_word_available = (step_ready & ready_head_valid) | (step_status & status_head_valid);

  // data-in source: a word is written only once the entry behind it is seen, so that an end
  // without a word can still put usb_pktend_n on it
  wire head_end_only;
  wire pending_sendable;
  wire zero_length;
  wire merge;
  wire phase_end;

  assign head_end_only    = data_in_head_valid & data_in_head[32] & data_in_head[33];
  assign pending_sendable = pending_valid_q & (phase_open_q | phase_permitted_q) & (pending_last_q | data_in_head_valid);
  assign zero_length      = pending_last_q & pending_empty_q;
  assign merge            = ~pending_last_q & head_end_only;
  assign phase_end        = pending_last_q | merge;

  // read room: landing words plus words in flight must fit the four slots
  wire [2:0] command_count;
  wire [2:0] data_out_count;
  wire [2:0] landing_count;
  wire [2:0] committed_count;
  wire       read_room;

  assign landing_count   = channel_q[1] ? data_out_count : command_count;
  assign committed_count = landing_count + {2'b00, read_strobe_q} + {2'b00, capture_valid_q};
  assign read_room       = committed_count < 3'd4;

  // Read budget. A new IU is read as four words, the shortest IU, since its ID is known only two
  // cycles after its first strobe is decided. A command IU (01h) then gets four more.
  wire        iu_start;
  wire        iu_extend;
  wire        read_budget;
  wire        command_go;
  wire        data_out_go;
  wire [3:0]  iu_words_next;
  wire        iu_end;
  wire        allowance_end;
  wire [13:0] allowance_words;
  wire        withdraw_pop;
  wire        marker_write;

  assign iu_start        = iu_words_left_q == 4'd0;
  assign iu_extend       = capture_valid_q & capture_first_q & (io_data_in_q[7:0] == 8'h01);
  assign read_budget     = channel_q[1] ? allowance_left_q != 14'd0 : 1'b1;
  assign allowance_words = {3'd0, allowance_head[9:0] == 10'd0, allowance_head[9:0]};

  // transfer decision. usb_ready in io_ready_q was driven after the edge three edges before the
  // strobe that this cycle decides, for the FIFO that has been selected since.
  wire channel_is_read;
  wire ready_known;
  wire transfer_allowed;
  wire read_go;
  wire status_go;
  wire data_in_go;
  wire write_go;
  wire packet_end_go;
  wire transfer_go;

  assign channel_is_read  = channel_q[1] ~^ channel_q[0];
  assign ready_known      = channel_age_q[1];
  assign transfer_allowed = ready_known & io_ready_q & (burst_count_q != BURST_LIMIT);
  assign read_go          = transfer_allowed & channel_is_read & read_room & read_budget & (fence_q == 2'd0);
  assign status_go        = transfer_allowed & (channel_q == STATUS) & status_word_available;
  assign data_in_go       = transfer_allowed & (channel_q == DATA_IN) & pending_sendable;
  assign write_go         = status_go | (data_in_go & ~zero_length);
  assign packet_end_go    = (status_go & iu_last) | (data_in_go & phase_end);
  assign transfer_go      = read_go | status_go | data_in_go;

  assign command_go    = read_go & ~channel_q[1];
  assign data_out_go   = read_go & channel_q[1];
  assign iu_words_next = ((command_go & iu_start) ? 4'd4 : iu_words_left_q) - {3'b000, command_go}
                       + (iu_extend ? 4'd4 : 4'd0);
  assign iu_end        = command_go & (iu_words_next == 4'd0);
  assign allowance_end = data_out_go & (allowance_left_q == 14'd1);

  // The count holds the space of all eight pages, so a grant never waits in the queue and a
  // withdrawal is seen as soon as it arrives.
  assign allowance_head_pop = allowance_head_valid & ~marker_pending_q;
  assign withdraw_pop       = allowance_head_pop & allowance_head[10];

  // next channel, round robin among those with work
  wire [3:0] channel_wants;
  wire [1:0] candidate1;
  wire [1:0] candidate2;
  wire [1:0] candidate3;
  wire [1:0] channel_pick;
  wire       visit_over;
  wire       channel_change;
  wire [1:0] channel_next;
  wire       channel_next_is_read;

  assign channel_wants[COMMAND]  = command_count == 3'd0;
  assign channel_wants[STATUS]   = status_word_available;
  assign channel_wants[DATA_IN]  = pending_sendable;
  assign channel_wants[DATA_OUT] = (data_out_count == 3'd0) & (allowance_left_q != 14'd0);

  assign candidate1   = channel_q + 2'd1;
  assign candidate2   = channel_q + 2'd2;
  assign candidate3   = channel_q + 2'd3;
  assign channel_pick = channel_wants[candidate1] ? candidate1 :
                        channel_wants[candidate2] ? candidate2 :
                        channel_wants[candidate3] ? candidate3 :
                                                    channel_q;

  assign visit_over           = ready_known & ~transfer_go;
  assign channel_change       = visit_over & (channel_pick != channel_q);
  assign channel_next         = channel_change ? channel_pick : channel_q;
  assign channel_next_is_read = channel_next[1] ~^ channel_next[0];

  // The bridge drives usb_data no earlier than the second edge after usb_oe_n rose
  wire drive_next;

  assign drive_next = ~channel_next_is_read & bus_released_q & bus_released_previous_q;

  // order steps done in this cycle
  assign ready_sent      = status_go & step_ready;
  assign status_finished = status_go & step_status & iu_last;
  assign end_taken       = step_end & (ends_written_q != 5'd0);
  assign order_done_now  = {status_finished, end_taken, step_start, ready_sent};
  assign order_done_all  = order_done_q | order_done_now;
  assign order_head_pop  = order_head_valid & ((order_head_mask & ~order_done_all) == 4'b0000);

  assign ready_head_pop  = ready_sent;
  assign status_head_pop = status_finished;

  // data-in head moves into the pending register, or joins it as its end
  wire data_in_take;

  assign data_in_take     = data_in_head_valid & ~(data_in_go & merge) & (~pending_valid_q | data_in_go);
  assign data_in_head_pop = data_in_take | (data_in_go & merge);

  // ---------------------------------------------------------------------------------------------
  // pad registers

  always @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      io_ready_q           <= 1'b0;
      io_data_in_q         <= 32'd0;
      io_addr_q            <= STATUS;
      io_read_n_q          <= 1'b1;
      io_write_n_q         <= 1'b1;
      io_output_enable_n_q <= 1'b1;
      io_packet_end_n_q    <= 1'b1;
      io_data_out_q        <= 32'd0;
      io_data_enable_q     <= 32'd0;
    end else begin
      io_ready_q           <= usb_ready;
      io_data_in_q         <= usb_data_in;
      io_addr_q            <= channel_next;
      io_read_n_q          <= ~read_go;
      io_write_n_q         <= ~write_go;
      io_output_enable_n_q <= ~channel_next_is_read;
      io_packet_end_n_q    <= ~packet_end_go;
      io_data_out_q        <= channel_q == STATUS ? iu_word : pending_word_q;
      io_data_enable_q     <= test_mode ? SCAN_OUTPUT_ENABLE : {32{drive_next}};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // visit state

  // The visit, read budget, order and data-in phase registers share one gate. It opens in every
  // cycle in which one of them would load a new value, and during reset.
  wire visit_clk;
  wire visit_moves = channel_change | ~channel_age_q[1] | (visit_over & (burst_count_q != 6'd0)) | transfer_go
                   | read_strobe_q | command_go | iu_extend | data_out_go | allowance_head_pop
                   | iu_end | allowance_end | (fence_q != 2'd0) | order_head_pop | (order_done_now != 4'b0000)
                   | status_finished | (status_go & step_status) | ((data_in_go & phase_end) != end_taken)
                   | step_start | data_in_go | data_in_take;

  clock_gate u_visit_gate (
    .clk         (usb_clk),
    .enable      (visit_moves | ~usb_rst_n),
    .test_enable (1'b0),
    .gated_clk   (visit_clk)
  );

  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      channel_q <= STATUS;
    end else if (channel_change) begin
      channel_q <= channel_pick;
    end
  end

  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      channel_age_q <= 2'd0;
    end else if (channel_change) begin
      channel_age_q <= 2'd0;
    end else if (!channel_age_q[1]) begin
      channel_age_q <= channel_age_q + 2'd1;
    end
  end

  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      burst_count_q <= 6'd0;
    end else if (visit_over) begin
      burst_count_q <= 6'd0;
    end else if (transfer_go) begin
      burst_count_q <= burst_count_q + 6'd1;
    end
  end

  // copies of the strobe and enable pads, and words in flight
  always @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      read_strobe_q           <= 1'b0;
      capture_valid_q         <= 1'b0;
      bus_released_q          <= 1'b1;
      bus_released_previous_q <= 1'b1;
    end else begin
      read_strobe_q           <= read_go;
      capture_valid_q         <= read_strobe_q;
      bus_released_q          <= ~channel_next_is_read;
      bus_released_previous_q <= bus_released_q;
    end
  end

  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      capture_data_out_q <= 1'b0;
    end else if (read_strobe_q) begin
      capture_data_out_q <= channel_q[1];
    end
  end

  always @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      read_first_q    <= 1'b0;
      capture_first_q <= 1'b0;
    end else begin
      read_first_q    <= command_go & iu_start;
      capture_first_q <= read_first_q;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // read budget

  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      iu_words_left_q <= 4'd0;
    end else if (command_go || iu_extend) begin
      iu_words_left_q <= iu_words_next;
    end
  end

  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      allowance_left_q <= 14'd0;
    end else if (withdraw_pop) begin
      allowance_left_q <= 14'd0;
    end else if (data_out_go || allowance_head_pop) begin
      allowance_left_q <= allowance_left_q - {13'd0, data_out_go} + (allowance_head_pop ? allowance_words : 14'd0);
    end
  end

  // A withdrawal ends the space left, and a marker follows the last word read into it. It is written
  // once no read is in flight, so every word strobed before the withdrawal lands ahead of it.
  assign marker_write = marker_pending_q & ~read_strobe_q & ~capture_valid_q & (data_out_count != 3'd4);

  always @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      marker_pending_q <= 1'b0;
    end else if (withdraw_pop) begin
      marker_pending_q <= 1'b1;
    end else if (marker_write) begin
      marker_pending_q <= 1'b0;
    end
  end

  // After the last word of an IU or of the allowance, the next read waits for a usb_ready driven
  // after that strobe, which reaches io_ready_q three cycles after the decision.
  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      fence_q <= 2'd0;
    end else if (iu_end || allowance_end) begin
      fence_q <= 2'd2;
    end else if (fence_q != 2'd0) begin
      fence_q <= fence_q - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // read landing

  usb_receive_buffer u_command_landing (
    .clk         (usb_clk),
    .rst_n       (usb_rst_n),
    .write_valid (capture_valid_q & ~capture_data_out_q),
    .write_data  (io_data_in_q),
    .read_valid  (command_landing_valid),
    .read_ready  (command_landing_ready),
    .read_data   (command_landing_word),
    .count       (command_count)
  );

  usb_receive_buffer #(
    .WIDTH (33)
  ) u_data_out_landing (
    .clk         (usb_clk),
    .rst_n       (usb_rst_n),
    .write_valid ((capture_valid_q & capture_data_out_q) | marker_write),
    .write_data  ({marker_write, io_data_in_q}),
    .read_valid  (data_out_landing_valid),
    .read_ready  (data_out_landing_ready),
    .read_data   (data_out_landing_word),
    .count       (data_out_count)
  );

  // ---------------------------------------------------------------------------------------------
  // order steps

  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      order_done_q <= 4'b0000;
    end else if (order_head_pop) begin
      order_done_q <= 4'b0000;
    end else if (order_done_now != 4'b0000) begin
      order_done_q <= order_done_all;
    end
  end

  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      iu_index_q <= 4'd0;
    end else if (status_finished) begin
      iu_index_q <= 4'd0;
    end else if (status_go && step_status) begin
      iu_index_q <= iu_index_q + 4'd1;
    end
  end

  // data-in phase ends written to the bus and not yet matched by their order step
  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      ends_written_q <= 5'd0;
    end else if ((data_in_go & phase_end) != end_taken) begin
      ends_written_q <= end_taken ? ends_written_q - 5'd1 : ends_written_q + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // data-in phase

  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      phase_permitted_q <= 1'b0;
    end else if (step_start) begin
      phase_permitted_q <= 1'b1;
    end else if (data_in_go && !phase_open_q) begin
      phase_permitted_q <= 1'b0;
    end
  end

  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      phase_open_q <= 1'b0;
    end else if (data_in_go) begin
      phase_open_q <= ~phase_end;
    end
  end

  always @(posedge visit_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      pending_valid_q <= 1'b0;
    end else if (data_in_take || data_in_go) begin
      pending_valid_q <= data_in_take;
    end
  end

  // The pending word has a gate of its own, open during reset as well. Synthesis infers none here,
  // because data_in_take depends on a reset synchronizer. Its test enable is tied off and the scan
  // swap moves it to scan_en. Outside reset the gate opens only for data_in_take, so the registers
  // load on every edge that it passes.
  wire pending_clk;

  clock_gate u_pending_gate (
    .clk         (usb_clk),
    .enable      (data_in_take | ~usb_rst_n),
    .test_enable (1'b0),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      pending_word_q  <= 32'd0;
      pending_last_q  <= 1'b0;
      pending_empty_q <= 1'b0;
    end else begin
      pending_word_q  <= data_in_head[31:0];
      pending_last_q  <= data_in_head[32];
      pending_empty_q <= data_in_head[33];
    end
  end

endmodule

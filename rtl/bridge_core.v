// Everything inside the pad ring. It wires the units together, owns the eleven memories and the
// unit-level clock gates. Each gate's enable is a register set one cycle ahead from the unit's busy
// output and from every request entering the unit, so a unit wakes on a held handshake. A pulse into
// a gated unit is caught on core_gated_clk inside that unit, since the gate opens a cycle late.
// core_gated_clk is the core clock behind the root gate in clock_reset. Its wake holds every unit
// wake and unit enable, so the root gate passes every edge of a unit clock and the edge after it, and
// every clock request of the blocks outside the units. Only the synchronizers that watch for new
// work, the gate enable registers and the spi_miso and irq pad registers run on core_clk itself.
module bridge_core #(
  parameter TAG_ENTRIES = 32
) (
  input         core_clk,
  input         usb_clk,
  input         pcie_rx_clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,

  input  [31:0] usb_data_in,
  output [31:0] usb_data_out,
  output [31:0] usb_data_oe,
  output [1:0]  usb_addr,
  output        usb_rd_n,
  output        usb_wr_n,
  output        usb_oe_n,
  output        usb_pktend_n,
  input         usb_ready,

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
  output        spi_miso_oe,

  output        irq
);

  localparam ENTRY_BITS = $clog2(TAG_ENTRIES);

  // scan ports, stitched in the layout
  assign scan_out = 4'b0000;

  // clocks and resets
  wire core_gated_clk;
  wire core_watch_clk;
  wire core_wake;
  wire usb_domain_clk;
  wire pcie_clk;
  wire core_rst_n;
  wire datapath_rst_n;
  wire usb_rst_n;
  wire usb_core_rst_n;
  wire pcie_rst_n;
  wire pcie_core_rst_n;
  wire credit_rst_n;
  wire soft_reset_busy;
  wire usb_soft_reset;
  wire pcie_soft_reset;
  wire core_soft_reset;

  wire usb_core_running;
  wire pcie_core_running;

  clock_reset u_clock_reset (
    .core_clk_in     (core_clk),
    .usb_clk_in      (usb_clk),
    .pcie_clk_in     (pcie_rx_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .core_wake       (core_wake),
    .core_clk        (core_gated_clk),
    .core_watch_clk  (core_watch_clk),
    .usb_soft_reset  (usb_soft_reset),
    .pcie_soft_reset (pcie_soft_reset),
    .core_soft_reset (core_soft_reset),
    .usb_clk         (usb_domain_clk),
    .pcie_clk        (pcie_clk),
    .core_rst_n      (core_rst_n),
    .datapath_rst_n  (datapath_rst_n),
    .usb_rst_n       (usb_rst_n),
    .usb_core_rst_n  (usb_core_rst_n),
    .pcie_rst_n      (pcie_rst_n),
    .pcie_core_rst_n (pcie_core_rst_n),
    .credit_rst_n    (credit_rst_n),
    .soft_reset_busy (soft_reset_busy),
    .usb_core_running  (usb_core_running),
    .pcie_core_running (pcie_core_running)
  );

  // The engine fails every command while the pcie core reset is held. The reset is released
  // synchronously to core_clk, so it can be read as a level here.
  wire pcie_resetting = ~pcie_core_rst_n;

  // A usb reset drops the IU that the UAS unit is partway through reading and cuts the data phases
  // open at it.
  wire usb_resetting = ~usb_core_rst_n;

  // configuration
  wire        spi_clock_needed;
  wire        config_clock_needed;
  wire        queues_ready;
  wire [63:16] window_base;
  wire [63:12] ssd_bar;
  wire [47:0] capacity;
  wire [31:0] namespace_id;
  wire [15:0] queue_id;
  wire [15:0] requester_id;
  wire [287:0] inquiry_data;
  wire        commands_outstanding;
  wire [7:0]  status_latency;
  wire        status_latency_valid;
  wire        window_error;
  wire        page_error;
  wire        unexpected_completion;

  wire         mailbox_start;
  wire [127:0] mailbox_header;
  wire [31:0]  mailbox_data;
  wire         mailbox_has_data;
  wire         mailbox_non_posted;
  wire         mailbox_done;
  wire         mailbox_status_error;
  wire [31:0]  mailbox_completion;
  wire [31:0]  mailbox_read_data;

  wire        memory_request;
  wire        memory_grant;
  wire        memory_write;
  wire [15:0] memory_offset;
  wire [63:0] memory_write_data;
  wire        memory_read_valid;
  wire [63:0] memory_read_data;

  wire        register_write;
  wire        register_read;
  wire [7:0]  register_address;
  wire [31:0] register_write_data;
  wire [31:0] register_read_data;

  spi_slave u_spi_slave (
    .core_clk            (core_gated_clk),
    .core_watch_clk      (core_watch_clk),
    .core_rst_n          (core_rst_n),
    .clock_needed        (spi_clock_needed),
    .spi_sclk            (spi_sclk),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .spi_miso_oe         (spi_miso_oe),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  config_regs u_config_regs (
    .core_clk              (core_gated_clk),
    .core_watch_clk        (core_watch_clk),
    .core_rst_n            (core_rst_n),
    .clock_needed          (config_clock_needed),
    .register_write        (register_write),
    .register_read         (register_read),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .queues_ready          (queues_ready),
    .window_base           (window_base),
    .ssd_bar               (ssd_bar),
    .capacity              (capacity),
    .namespace_id          (namespace_id),
    .queue_id              (queue_id),
    .requester_id          (requester_id),
    .inquiry_data          (inquiry_data),
    .usb_soft_reset        (usb_soft_reset),
    .pcie_soft_reset       (pcie_soft_reset),
    .core_soft_reset       (core_soft_reset),
    .soft_reset_busy       (soft_reset_busy),
    .commands_outstanding  (commands_outstanding),
    .status_latency        (status_latency),
    .status_latency_valid  (status_latency_valid),
    .window_error          (window_error),
    .page_error            (page_error),
    .unexpected_completion (unexpected_completion),
    .irq                   (irq),
    .mailbox_start         (mailbox_start),
    .mailbox_header        (mailbox_header),
    .mailbox_data          (mailbox_data),
    .mailbox_has_data      (mailbox_has_data),
    .mailbox_non_posted    (mailbox_non_posted),
    .mailbox_done          (mailbox_done),
    .mailbox_status_error  (mailbox_status_error),
    .mailbox_completion    (mailbox_completion),
    .mailbox_read_data     (mailbox_read_data),
    .memory_request        (memory_request),
    .memory_grant          (memory_grant),
    .memory_write          (memory_write),
    .memory_offset         (memory_offset),
    .memory_write_data     (memory_write_data),
    .memory_read_valid     (memory_read_valid),
    .memory_read_data      (memory_read_data)
  );

  // USB side
  wire        usb_clock_needed;
  wire        command_valid;
  wire        command_ready;
  wire [31:0] command_word;
  wire        data_out_valid;
  wire        data_out_ready;
  wire [31:0] data_out_word;
  wire        data_out_marker;
  wire        data_out_allow_valid;
  wire        data_out_allow_ready;
  wire [9:0]  data_out_allow_words;
  wire        data_out_allow_withdraw;
  wire        data_in_valid;
  wire        data_in_ready;
  wire [31:0] data_in_word;
  wire        data_in_last;
  wire        data_in_empty;
  wire        ready_iu_valid;
  wire        ready_iu_ready;
  wire        ready_iu_write;
  wire [15:0] ready_iu_tag;
  wire        status_iu_valid;
  wire        status_iu_ready;
  wire [1:0]  status_iu_kind;
  wire [15:0] status_iu_tag;
  wire [7:0]  status_iu_status;
  wire [23:0] status_iu_sense;
  wire [7:0]  status_iu_response;
  wire        order_queued;

  usb_fifo_port u_usb_fifo_port (
    .usb_clk            (usb_domain_clk),
    .usb_rst_n          (usb_rst_n),
    .core_clk           (core_gated_clk),
    .core_watch_clk     (core_watch_clk),
    .usb_core_rst_n     (usb_core_rst_n),
    .core_clock_needed  (usb_clock_needed),
    .test_mode          (test_mode),
    .core_running       (usb_core_running),
    .usb_data_in        (usb_data_in),
    .usb_data_out       (usb_data_out),
    .usb_data_oe        (usb_data_oe),
    .usb_addr           (usb_addr),
    .usb_rd_n           (usb_rd_n),
    .usb_wr_n           (usb_wr_n),
    .usb_oe_n           (usb_oe_n),
    .usb_pktend_n       (usb_pktend_n),
    .usb_ready          (usb_ready),
    .command_valid      (command_valid),
    .command_ready      (command_ready),
    .command_word       (command_word),
    .data_out_valid     (data_out_valid),
    .data_out_ready     (data_out_ready),
    .data_out_word      (data_out_word),
    .data_out_marker    (data_out_marker),
    .data_out_allow_valid (data_out_allow_valid),
    .data_out_allow_ready (data_out_allow_ready),
    .data_out_allow_words (data_out_allow_words),
    .data_out_allow_withdraw (data_out_allow_withdraw),
    .data_in_valid      (data_in_valid),
    .data_in_ready      (data_in_ready),
    .data_in_word       (data_in_word),
    .data_in_last       (data_in_last),
    .data_in_empty      (data_in_empty),
    .ready_iu_valid     (ready_iu_valid),
    .ready_iu_ready     (ready_iu_ready),
    .ready_iu_write     (ready_iu_write),
    .ready_iu_tag       (ready_iu_tag),
    .status_iu_valid    (status_iu_valid),
    .status_iu_ready    (status_iu_ready),
    .status_iu_kind     (status_iu_kind),
    .status_iu_tag      (status_iu_tag),
    .status_iu_status   (status_iu_status),
    .status_iu_sense    (status_iu_sense),
    .status_iu_response (status_iu_response),
    .order_queued       (order_queued)
  );

  // crossbar ports
  wire        u_request;
  wire        u_grant;
  wire        u_write;
  wire [11:0] u_address;
  wire [63:0] u_write_data;
  wire [7:0]  u_byte_enable;
  wire        u_read_valid;
  wire [63:0] u_read_data;
  wire        r_request;
  wire        r_grant;
  wire        r_write;
  wire [11:0] r_address;
  wire [63:0] r_write_data;
  wire [7:0]  r_byte_enable;
  wire        r_read_valid;
  wire [63:0] r_read_data;
  wire        w_request;
  wire        w_grant;
  wire        w_write;
  wire [11:0] w_address;
  wire [63:0] w_write_data;
  wire [7:0]  w_byte_enable;
  wire        w_read_valid_unused;
  wire [63:0] w_read_data_unused;

  // engine ports
  wire                  issue_valid;
  wire                  issue_ready;
  wire [ENTRY_BITS-1:0] issue_entry;
  wire                  issue_write;
  wire [47:0]           issue_lba;
  wire [15:0]           issue_blocks;
  wire                  abort_valid;
  wire                  abort_ready;
  wire [ENTRY_BITS-1:0] abort_entry;
  wire                  cut_valid;
  wire                  cut_ready;
  wire [ENTRY_BITS-1:0] cut_entry;
  wire                  read_page_valid;
  wire                  read_page_ready;
  wire [ENTRY_BITS-1:0] read_page_entry;
  wire [2:0]            read_page_index;
  wire [9:0]            read_page_words;
  wire                  read_page_first;
  wire                  read_page_last;
  wire                  read_page_discard;
  wire                  read_done_valid;
  wire                  read_done_ready;
  wire [2:0]            read_done_index;
  wire                  write_page_valid;
  wire                  write_page_ready;
  wire [ENTRY_BITS-1:0] write_page_entry;
  wire [2:0]            write_page_index;
  wire [9:0]            write_page_words;
  wire                  write_page_first;
  wire                  write_page_last;
  wire                  write_page_discard;
  wire                  write_done_valid;
  wire                  write_done_ready;
  wire [2:0]            write_done_index;
  wire                  done_valid;
  wire                  done_ready;
  wire [ENTRY_BITS-1:0] done_entry;
  wire [1:0]            done_kind;
  wire [3:0]            done_age;

  // engine to TLP unit
  wire        builder_sq_request;
  wire        builder_sq_grant;
  wire [7:0]  builder_sq_address;
  wire [63:0] builder_sq_data;
  wire        builder_prp_request;
  wire        builder_prp_grant;
  wire [7:0]  builder_prp_address;
  wire [63:0] builder_prp_data;
  wire        sq_doorbell_request;
  wire        sq_doorbell_grant;
  wire [15:0] sq_doorbell_value;
  wire        cq_doorbell_request;
  wire        cq_doorbell_grant;
  wire [15:0] cq_doorbell_value;
  wire        cq_entry_valid;
  wire        cq_entry_ready;
  wire [5:0]  cq_entry_address;
  wire [63:0] cq_entry_data;
  wire [7:0]  cq_entry_byte_enable;
  wire [7:0]  page_write_allowed;
  wire [7:0]  page_read_allowed;

  // builder to correlator
  wire [39:0]              page_slot_table;
  wire [8*ENTRY_BITS-1:0]  page_owner_table;
  wire [ENTRY_BITS-1:0]    query_entry;
  wire                     query_more;
  wire                     query_failed;
  wire                     query_quiet;
  wire                     completion_pending;
  wire                     completion_valid;
  wire [ENTRY_BITS-1:0]    completion_entry;
  wire [7:0]               completion_pages;
  wire                     completion_error;
  wire                     retire_valid;
  wire                     retire_ready;
  wire [ENTRY_BITS-1:0]    retire_entry;
  wire [1:0]               retire_kind;
  wire                     done_taken;
  wire [ENTRY_BITS-1:0]    done_taken_entry;

  // unit clock gates
  wire uas_busy;
  wire builder_busy;
  wire correlator_busy;
  wire tlp_busy;
  wire xbar_busy;

  reg  uas_enable;
  reg  engine_enable;
  reg  tlp_enable;
  reg  xbar_enable;

  wire uas_wake = uas_busy | command_valid | data_out_valid | read_page_valid | write_page_valid
                | done_valid | cq_entry_valid | completion_pending | status_latency_valid;
  wire engine_wake = builder_busy | correlator_busy | issue_valid | abort_valid | cut_valid | read_done_valid
                   | write_done_valid | cq_entry_valid | pcie_resetting;
  wire tlp_wake = tlp_busy | builder_sq_request | builder_prp_request | memory_request
                | sq_doorbell_request | cq_doorbell_request | mailbox_start
                | mailbox_done | window_error | page_error | unexpected_completion;
  wire xbar_wake = xbar_busy | u_request | r_request | w_request;

  always @(posedge core_watch_clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      uas_enable <= 1'b1;
      engine_enable <= 1'b1;
      tlp_enable <= 1'b1;
      xbar_enable <= 1'b1;
    end else begin
      uas_enable <= uas_wake;
      engine_enable <= engine_wake;
      tlp_enable <= tlp_wake;
      xbar_enable <= xbar_wake;
    end
  end

  // Root wake. Every reset and every request of a block outside the units is in it as well.
  assign core_wake = uas_wake | engine_wake | tlp_wake | xbar_wake
                   | uas_enable | engine_enable | tlp_enable | xbar_enable
                   | spi_clock_needed | config_clock_needed | usb_clock_needed | tlp_clock_needed
                   | soft_reset_busy | ~core_rst_n | ~datapath_rst_n | ~usb_core_rst_n | ~pcie_core_rst_n;

  wire uas_clk;
  wire engine_clk;
  wire tlp_clk;
  wire xbar_clk;

  clock_gate u_uas_gate (
    .clk         (core_gated_clk),
    .enable      (uas_enable),
    .test_enable (scan_en),
    .gated_clk   (uas_clk)
  );

  clock_gate u_engine_gate (
    .clk         (core_gated_clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  clock_gate u_tlp_gate (
    .clk         (core_gated_clk),
    .enable      (tlp_enable),
    .test_enable (scan_en),
    .gated_clk   (tlp_clk)
  );

  clock_gate u_xbar_gate (
    .clk         (core_gated_clk),
    .enable      (xbar_enable),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

  // UAS unit and tag table
  uas_unit #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_uas_unit (
    .clk                  (uas_clk),
    .rst_n                (datapath_rst_n),
    .clock_enable         (uas_enable),
    .busy                 (uas_busy),
    .usb_resetting        (usb_resetting),
    .order_queued         (order_queued),
    .command_valid        (command_valid),
    .command_ready        (command_ready),
    .command_word         (command_word),
    .data_out_valid       (data_out_valid),
    .data_out_ready       (data_out_ready),
    .data_out_word        (data_out_word),
    .data_out_marker      (data_out_marker),
    .data_out_allow_valid (data_out_allow_valid),
    .data_out_allow_ready (data_out_allow_ready),
    .data_out_allow_words (data_out_allow_words),
    .data_out_allow_withdraw (data_out_allow_withdraw),
    .data_in_valid        (data_in_valid),
    .data_in_ready        (data_in_ready),
    .data_in_word         (data_in_word),
    .data_in_last         (data_in_last),
    .data_in_empty        (data_in_empty),
    .ready_iu_valid       (ready_iu_valid),
    .ready_iu_ready       (ready_iu_ready),
    .ready_iu_write       (ready_iu_write),
    .ready_iu_tag         (ready_iu_tag),
    .status_iu_valid      (status_iu_valid),
    .status_iu_ready      (status_iu_ready),
    .status_iu_kind       (status_iu_kind),
    .status_iu_tag        (status_iu_tag),
    .status_iu_status     (status_iu_status),
    .status_iu_sense      (status_iu_sense),
    .status_iu_response   (status_iu_response),
    .u_request            (u_request),
    .u_grant              (u_grant),
    .u_write              (u_write),
    .u_address            (u_address),
    .u_write_data         (u_write_data),
    .u_byte_enable        (u_byte_enable),
    .u_read_valid         (u_read_valid),
    .u_read_data          (u_read_data),
    .issue_valid          (issue_valid),
    .issue_ready          (issue_ready),
    .issue_entry          (issue_entry),
    .issue_write          (issue_write),
    .issue_lba            (issue_lba),
    .issue_blocks         (issue_blocks),
    .abort_valid          (abort_valid),
    .abort_ready          (abort_ready),
    .abort_entry          (abort_entry),
    .cut_valid            (cut_valid),
    .cut_ready            (cut_ready),
    .cut_entry            (cut_entry),
    .read_page_valid      (read_page_valid),
    .read_page_ready      (read_page_ready),
    .read_page_entry      (read_page_entry),
    .read_page_index      (read_page_index),
    .read_page_words      (read_page_words),
    .read_page_first      (read_page_first),
    .read_page_last       (read_page_last),
    .read_page_discard    (read_page_discard),
    .read_done_valid      (read_done_valid),
    .read_done_ready      (read_done_ready),
    .read_done_index      (read_done_index),
    .write_page_valid     (write_page_valid),
    .write_page_ready     (write_page_ready),
    .write_page_entry     (write_page_entry),
    .write_page_index     (write_page_index),
    .write_page_words     (write_page_words),
    .write_page_first     (write_page_first),
    .write_page_last      (write_page_last),
    .write_page_discard   (write_page_discard),
    .write_done_valid     (write_done_valid),
    .write_done_ready     (write_done_ready),
    .write_done_index     (write_done_index),
    .done_valid           (done_valid),
    .done_ready           (done_ready),
    .done_entry           (done_entry),
    .done_kind            (done_kind),
    .done_age             (done_age),
    .queues_ready         (queues_ready),
    .capacity             (capacity),
    .inquiry_data         (inquiry_data),
    .commands_outstanding (commands_outstanding),
    .status_latency       (status_latency),
    .status_latency_valid (status_latency_valid)
  );

  // command engine
  cmd_builder #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_cmd_builder (
    .clk                 (engine_clk),
    .clock_enable        (engine_enable),
    .rst_n               (datapath_rst_n),
    .busy                (builder_busy),
    .queues_ready        (queues_ready),
    .pcie_resetting      (pcie_resetting),
    .window_base         (window_base),
    .namespace_id        (namespace_id),
    .issue_valid         (issue_valid),
    .issue_ready         (issue_ready),
    .issue_entry         (issue_entry),
    .issue_write         (issue_write),
    .issue_lba           (issue_lba),
    .issue_blocks        (issue_blocks),
    .abort_valid         (abort_valid),
    .abort_ready         (abort_ready),
    .abort_entry         (abort_entry),
    .cut_valid           (cut_valid),
    .cut_ready           (cut_ready),
    .cut_entry           (cut_entry),
    .read_page_valid     (read_page_valid),
    .read_page_ready     (read_page_ready),
    .read_page_entry     (read_page_entry),
    .read_page_index     (read_page_index),
    .read_page_words     (read_page_words),
    .read_page_first     (read_page_first),
    .read_page_last      (read_page_last),
    .read_page_discard   (read_page_discard),
    .read_done_valid     (read_done_valid),
    .read_done_ready     (read_done_ready),
    .read_done_index     (read_done_index),
    .write_page_valid    (write_page_valid),
    .write_page_ready    (write_page_ready),
    .write_page_entry    (write_page_entry),
    .write_page_index    (write_page_index),
    .write_page_words    (write_page_words),
    .write_page_first    (write_page_first),
    .write_page_last     (write_page_last),
    .write_page_discard  (write_page_discard),
    .write_done_valid    (write_done_valid),
    .write_done_ready    (write_done_ready),
    .write_done_index    (write_done_index),
    .builder_sq_request  (builder_sq_request),
    .builder_sq_grant    (builder_sq_grant),
    .builder_sq_address  (builder_sq_address),
    .builder_sq_data     (builder_sq_data),
    .builder_prp_request (builder_prp_request),
    .builder_prp_grant   (builder_prp_grant),
    .builder_prp_address (builder_prp_address),
    .builder_prp_data    (builder_prp_data),
    .sq_doorbell_request (sq_doorbell_request),
    .sq_doorbell_grant   (sq_doorbell_grant),
    .sq_doorbell_value   (sq_doorbell_value),
    .page_write_allowed  (page_write_allowed),
    .page_read_allowed   (page_read_allowed),
    .page_slot_table     (page_slot_table),
    .page_owner_table    (page_owner_table),
    .query_entry         (query_entry),
    .query_more          (query_more),
    .query_failed        (query_failed),
    .query_quiet         (query_quiet),
    .completion_pending  (completion_pending),
    .completion_valid    (completion_valid),
    .completion_entry    (completion_entry),
    .completion_pages    (completion_pages),
    .completion_error    (completion_error),
    .retire_valid        (retire_valid),
    .retire_ready        (retire_ready),
    .retire_entry        (retire_entry),
    .retire_kind         (retire_kind),
    .done_taken          (done_taken),
    .done_taken_entry    (done_taken_entry)
  );

  correlator #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_correlator (
    .clk                  (engine_clk),
    .clock_enable         (engine_enable),
    .rst_n                (datapath_rst_n),
    .busy                 (correlator_busy),
    .pcie_resetting       (pcie_resetting),
    .cq_entry_valid       (cq_entry_valid),
    .cq_entry_ready       (cq_entry_ready),
    .cq_entry_address     (cq_entry_address),
    .cq_entry_data        (cq_entry_data),
    .cq_entry_byte_enable (cq_entry_byte_enable),
    .cq_doorbell_request  (cq_doorbell_request),
    .cq_doorbell_grant    (cq_doorbell_grant),
    .cq_doorbell_value    (cq_doorbell_value),
    .done_valid           (done_valid),
    .done_ready           (done_ready),
    .done_entry           (done_entry),
    .done_kind            (done_kind),
    .done_age             (done_age),
    .page_write_allowed   (page_write_allowed),
    .page_read_allowed    (page_read_allowed),
    .page_slot_table      (page_slot_table),
    .page_owner_table     (page_owner_table),
    .query_entry          (query_entry),
    .query_more           (query_more),
    .query_failed         (query_failed),
    .query_quiet          (query_quiet),
    .completion_pending   (completion_pending),
    .completion_valid     (completion_valid),
    .completion_entry     (completion_entry),
    .completion_pages     (completion_pages),
    .completion_error     (completion_error),
    .retire_valid         (retire_valid),
    .retire_ready         (retire_ready),
    .retire_entry         (retire_entry),
    .retire_kind          (retire_kind),
    .done_taken           (done_taken),
    .done_taken_entry     (done_taken_entry)
  );

  // TLP unit and queue memories
  wire        tlp_clock_needed;
  wire        sq_chip_enable;
  wire        sq_write_enable;
  wire [7:0]  sq_address;
  wire [63:0] sq_write_data;
  wire [63:0] sq_read_data;
  wire        prp_chip_enable;
  wire        prp_write_enable;
  wire [7:0]  prp_address;
  wire [63:0] prp_write_data;
  wire [63:0] prp_read_data;
  wire        cq_chip_enable;
  wire        cq_write_enable;
  wire [5:0]  cq_address;
  wire [63:0] cq_write_data;
  wire [7:0]  cq_byte_enable;
  wire [63:0] cq_read_data;

  tlp_unit u_tlp_unit (
    .pcie_clk              (pcie_clk),
    .credit_rst_n          (credit_rst_n),
    .pcie_rst_n            (pcie_rst_n),
    .pcie_rx_data          (pcie_rx_data),
    .pcie_rx_valid         (pcie_rx_valid),
    .pcie_rx_last          (pcie_rx_last),
    .test_mode             (test_mode),
    .core_running          (pcie_core_running),
    .pcie_tx_credit        (pcie_tx_credit),
    .pcie_tx_clk           (pcie_tx_clk),
    .pcie_tx_data          (pcie_tx_data),
    .pcie_tx_valid         (pcie_tx_valid),
    .pcie_tx_last          (pcie_tx_last),
    .pcie_rx_credit        (pcie_rx_credit),
    .core_clk              (core_gated_clk),
    .core_watch_clk        (core_watch_clk),
    .core_clock_needed     (tlp_clock_needed),
    .clk                   (tlp_clk),
    .clock_enable          (tlp_enable),
    .busy                  (tlp_busy),
    .pcie_core_rst_n       (pcie_core_rst_n),
    .rst_n                 (datapath_rst_n),
    .window_base           (window_base),
    .ssd_bar               (ssd_bar),
    .queue_id              (queue_id),
    .requester_id          (requester_id),
    .queues_ready          (queues_ready),
    .page_write_allowed    (page_write_allowed),
    .page_read_allowed     (page_read_allowed),
    .r_request             (r_request),
    .r_grant               (r_grant),
    .r_write               (r_write),
    .r_address             (r_address),
    .r_write_data          (r_write_data),
    .r_byte_enable         (r_byte_enable),
    .r_read_valid          (r_read_valid),
    .r_read_data           (r_read_data),
    .w_request             (w_request),
    .w_grant               (w_grant),
    .w_write               (w_write),
    .w_address             (w_address),
    .w_write_data          (w_write_data),
    .w_byte_enable         (w_byte_enable),
    .sq_chip_enable        (sq_chip_enable),
    .sq_write_enable       (sq_write_enable),
    .sq_address            (sq_address),
    .sq_write_data         (sq_write_data),
    .sq_read_data          (sq_read_data),
    .prp_chip_enable       (prp_chip_enable),
    .prp_write_enable      (prp_write_enable),
    .prp_address           (prp_address),
    .prp_write_data        (prp_write_data),
    .prp_read_data         (prp_read_data),
    .cq_chip_enable        (cq_chip_enable),
    .cq_write_enable       (cq_write_enable),
    .cq_address            (cq_address),
    .cq_write_data         (cq_write_data),
    .cq_byte_enable        (cq_byte_enable),
    .cq_read_data          (cq_read_data),
    .builder_sq_request    (builder_sq_request),
    .builder_sq_grant      (builder_sq_grant),
    .builder_sq_address    (builder_sq_address),
    .builder_sq_data       (builder_sq_data),
    .builder_prp_request   (builder_prp_request),
    .builder_prp_grant     (builder_prp_grant),
    .builder_prp_address   (builder_prp_address),
    .builder_prp_data      (builder_prp_data),
    .memory_request        (memory_request),
    .memory_grant          (memory_grant),
    .memory_write          (memory_write),
    .memory_offset         (memory_offset),
    .memory_write_data     (memory_write_data),
    .memory_read_valid     (memory_read_valid),
    .memory_read_data      (memory_read_data),
    .sq_doorbell_request   (sq_doorbell_request),
    .sq_doorbell_grant     (sq_doorbell_grant),
    .sq_doorbell_value     (sq_doorbell_value),
    .cq_doorbell_request   (cq_doorbell_request),
    .cq_doorbell_grant     (cq_doorbell_grant),
    .cq_doorbell_value     (cq_doorbell_value),
    .cq_entry_valid        (cq_entry_valid),
    .cq_entry_ready        (cq_entry_ready),
    .cq_entry_address      (cq_entry_address),
    .cq_entry_data         (cq_entry_data),
    .cq_entry_byte_enable  (cq_entry_byte_enable),
    .mailbox_start         (mailbox_start),
    .mailbox_header        (mailbox_header),
    .mailbox_data          (mailbox_data),
    .mailbox_has_data      (mailbox_has_data),
    .mailbox_non_posted    (mailbox_non_posted),
    .mailbox_done          (mailbox_done),
    .mailbox_status_error  (mailbox_status_error),
    .mailbox_completion    (mailbox_completion),
    .mailbox_read_data     (mailbox_read_data),
    .window_error          (window_error),
    .page_error            (page_error),
    .unexpected_completion (unexpected_completion)
  );

  sram_256x64 u_sq_mem (
    .clk          (tlp_clk),
    .chip_enable  (sq_chip_enable),
    .write_enable (sq_write_enable),
    .address      (sq_address),
    .write_data   (sq_write_data),
    .read_data    (sq_read_data)
  );

  sram_256x64 u_prp_mem (
    .clk          (tlp_clk),
    .chip_enable  (prp_chip_enable),
    .write_enable (prp_write_enable),
    .address      (prp_address),
    .write_data   (prp_write_data),
    .read_data    (prp_read_data)
  );

  sram_64x64 u_cq_mem (
    .clk          (tlp_clk),
    .chip_enable  (cq_chip_enable),
    .write_enable (cq_write_enable),
    .address      (cq_address),
    .write_data   (cq_write_data),
    .byte_enable  (cq_byte_enable),
    .read_data    (cq_read_data)
  );

  // crossbar and data pages
  wire [7:0]   bank_chip_enable;
  wire [7:0]   bank_write_enable;
  wire [71:0]  bank_address;
  wire [511:0] bank_write_data;
  wire [63:0]  bank_byte_enable;
  wire [511:0] bank_read_data;

  xbar u_xbar (
    .clk              (xbar_clk),
    .clock_enable     (xbar_enable),
    .busy             (xbar_busy),
    .rst_n            (datapath_rst_n),
    .u_request        (u_request),
    .u_grant          (u_grant),
    .u_write          (u_write),
    .u_address        (u_address),
    .u_write_data     (u_write_data),
    .u_byte_enable    (u_byte_enable),
    .u_read_valid     (u_read_valid),
    .u_read_data      (u_read_data),
    .r_request        (r_request),
    .r_grant          (r_grant),
    .r_write          (r_write),
    .r_address        (r_address),
    .r_write_data     (r_write_data),
    .r_byte_enable    (r_byte_enable),
    .r_read_valid     (r_read_valid),
    .r_read_data      (r_read_data),
    .w_request        (w_request),
    .w_grant          (w_grant),
    .w_write          (w_write),
    .w_address        (w_address),
    .w_write_data     (w_write_data),
    .w_byte_enable    (w_byte_enable),
    .w_read_valid     (w_read_valid_unused),
    .w_read_data      (w_read_data_unused),
    .bank_chip_enable (bank_chip_enable),
    .bank_write_enable(bank_write_enable),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .bank_byte_enable (bank_byte_enable),
    .bank_read_data   (bank_read_data)
  );

  sram_512x64 u_bank0 (
    .clk          (xbar_clk),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[8:0]),
    .write_data   (bank_write_data[63:0]),
    .byte_enable  (bank_byte_enable[7:0]),
    .read_data    (bank_read_data[63:0])
  );

  sram_512x64 u_bank1 (
    .clk          (xbar_clk),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[17:9]),
    .write_data   (bank_write_data[127:64]),
    .byte_enable  (bank_byte_enable[15:8]),
    .read_data    (bank_read_data[127:64])
  );

  sram_512x64 u_bank2 (
    .clk          (xbar_clk),
    .chip_enable  (bank_chip_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address[26:18]),
    .write_data   (bank_write_data[191:128]),
    .byte_enable  (bank_byte_enable[23:16]),
    .read_data    (bank_read_data[191:128])
  );

  sram_512x64 u_bank3 (
    .clk          (xbar_clk),
    .chip_enable  (bank_chip_enable[3]),
    .write_enable (bank_write_enable[3]),
    .address      (bank_address[35:27]),
    .write_data   (bank_write_data[255:192]),
    .byte_enable  (bank_byte_enable[31:24]),
    .read_data    (bank_read_data[255:192])
  );

  sram_512x64 u_bank4 (
    .clk          (xbar_clk),
    .chip_enable  (bank_chip_enable[4]),
    .write_enable (bank_write_enable[4]),
    .address      (bank_address[44:36]),
    .write_data   (bank_write_data[319:256]),
    .byte_enable  (bank_byte_enable[39:32]),
    .read_data    (bank_read_data[319:256])
  );

  sram_512x64 u_bank5 (
    .clk          (xbar_clk),
    .chip_enable  (bank_chip_enable[5]),
    .write_enable (bank_write_enable[5]),
    .address      (bank_address[53:45]),
    .write_data   (bank_write_data[383:320]),
    .byte_enable  (bank_byte_enable[47:40]),
    .read_data    (bank_read_data[383:320])
  );

  sram_512x64 u_bank6 (
    .clk          (xbar_clk),
    .chip_enable  (bank_chip_enable[6]),
    .write_enable (bank_write_enable[6]),
    .address      (bank_address[62:54]),
    .write_data   (bank_write_data[447:384]),
    .byte_enable  (bank_byte_enable[55:48]),
    .read_data    (bank_read_data[447:384])
  );

  sram_512x64 u_bank7 (
    .clk          (xbar_clk),
    .chip_enable  (bank_chip_enable[7]),
    .write_enable (bank_write_enable[7]),
    .address      (bank_address[71:63]),
    .write_data   (bank_write_data[511:448]),
    .byte_enable  (bank_byte_enable[63:56]),
    .read_data    (bank_read_data[511:448])
  );

endmodule

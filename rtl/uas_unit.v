// UAS unit: parses the IUs of the command FIFO, checks each command, hands READ and WRITE to the
// command engine and answers everything else itself. A command IU is read whole, its tag is looked
// up in the tag table while the CDB is decoded, and the decision (response, status, own data-in
// phase or issue) is taken a few cycles later, one IU at a time. Status and sense IUs wait in an
// in-order status queue, and the engine's done is written into it in the cycle after done_valid.
// An IU answered without a tag entry goes out from the spare record ahead of that queue.

module uas_unit #(
  parameter TAG_ENTRIES = 32,
  localparam ENTRY_BITS = (TAG_ENTRIES > 32) ? 6 : (TAG_ENTRIES > 16) ? 5 : 4
) (
  input                   clk,
  input                   rst_n,
  input                   clock_enable,
  output                  busy,

  input                   usb_resetting,
  input                   order_queued,
  input                   command_valid,
  output                  command_ready,
  input  [31:0]           command_word,

  input                   data_out_valid,
  output                  data_out_ready,
  input  [31:0]           data_out_word,
  input                   data_out_marker,
  output                  data_out_allow_valid,
  input                   data_out_allow_ready,
  output [9:0]            data_out_allow_words,
  output                  data_out_allow_withdraw,

  output                  data_in_valid,
  input                   data_in_ready,
  output [31:0]           data_in_word,
  output                  data_in_last,
  output                  data_in_empty,

  output                  ready_iu_valid,
  input                   ready_iu_ready,
  output                  ready_iu_write,
  output [15:0]           ready_iu_tag,

  output                  status_iu_valid,
  input                   status_iu_ready,
  output [1:0]            status_iu_kind,
  output [15:0]           status_iu_tag,
  output [7:0]            status_iu_status,
  output [23:0]           status_iu_sense,
  output [7:0]            status_iu_response,

  output                  u_request,
  input                   u_grant,
  output                  u_write,
  output [11:0]           u_address,
  output [63:0]           u_write_data,
  output [7:0]            u_byte_enable,
  input                   u_read_valid,
  input  [63:0]           u_read_data,

  output                  issue_valid,
  input                   issue_ready,
  output [ENTRY_BITS-1:0] issue_entry,
  output                  issue_write,
  output [47:0]           issue_lba,
  output [15:0]           issue_blocks,

  output                  abort_valid,
  input                   abort_ready,
  output [ENTRY_BITS-1:0] abort_entry,

  output                  cut_valid,
  input                   cut_ready,
  output [ENTRY_BITS-1:0] cut_entry,

  input                   read_page_valid,
  output                  read_page_ready,
  input  [ENTRY_BITS-1:0] read_page_entry,
  input  [2:0]            read_page_index,
  input  [9:0]            read_page_words,
  input                   read_page_first,
  input                   read_page_last,
  input                   read_page_discard,

  output                  read_done_valid,
  input                   read_done_ready,
  output [2:0]            read_done_index,

  input                   write_page_valid,
  output                  write_page_ready,
  input  [ENTRY_BITS-1:0] write_page_entry,
  input  [2:0]            write_page_index,
  input  [9:0]            write_page_words,
  input                   write_page_first,
  input                   write_page_last,
  input                   write_page_discard,

  output                  write_done_valid,
  input                   write_done_ready,
  output [2:0]            write_done_index,

  input                   done_valid,
  output                  done_ready,
  input  [ENTRY_BITS-1:0] done_entry,
  input  [1:0]            done_kind,
  input  [3:0]            done_age,

  input                   queues_ready,
  input  [47:0]           capacity,
  input  [287:0]          inquiry_data,
  output reg              commands_outstanding,
  output reg [7:0]        status_latency,
  output reg              status_latency_valid
);

  // parser states
  localparam P_IDLE = 4'd0;
  localparam P_WORDS = 4'd1;
  localparam P_DECODE = 4'd2;
  localparam P_SUM = 4'd3;
  localparam P_CHECK = 4'd4;
  localparam P_DECIDE = 4'd5;
  localparam P_ISSUE = 4'd6;
  localparam P_OWN = 4'd7;
  localparam P_PUSH_ENTRY = 4'd8;
  localparam P_PUSH_SPARE = 4'd9;
  localparam P_ABORT_MATCH = 4'd10;
  localparam P_ABORT_REMOVE = 4'd11;
  localparam P_ABORT_ENGINE = 4'd12;
  localparam P_ABORT_CLOSE = 4'd13;

  // command classes
  localparam C_TEST_UNIT_READY = 3'd0;
  localparam C_INQUIRY = 3'd1;
  localparam C_READ_CAPACITY = 3'd2;
  localparam C_READ = 3'd3;
  localparam C_WRITE = 3'd4;
  localparam C_OTHER = 3'd5;
  localparam C_READ_CAPACITY_SIXTEEN = 3'd6;

  // status codes kept in the tag context
  localparam S_GOOD = 3'd0;
  localparam S_NOT_READY = 3'd1;
  localparam S_INVALID_OPCODE = 3'd2;
  localparam S_LBA_RANGE = 3'd3;
  localparam S_INVALID_FIELD = 3'd4;
  localparam S_MEDIUM_ERROR = 3'd5;
  localparam S_ABORTED = 3'd6;

  // response codes
  localparam R_COMPLETE = 8'h00;
  localparam R_INVALID_IU = 8'h02;
  localparam R_NOT_SUPPORTED = 8'h04;
  localparam R_INCORRECT_LUN = 8'h09;
  localparam R_OVERLAPPED_TAG = 8'h0A;

  reg [3:0]            state;
  reg [2:0]            word_index;
  reg                  iu_command;
  reg                  iu_known;
  reg [15:0]           iu_tag;
  reg [7:0]            tm_function;
  reg [15:0]           tm_tag;
  reg                  lun_nonzero;
  reg [7:0]            opcode;
  reg [4:0]            cdb_byte1;
  reg [15:0]           cdb_word4;
  reg [31:0]           cdb_word5;
  reg [31:0]           cdb_word6;
  reg [15:0]           cdb_word7;
  wire [95:0]          cdb = {cdb_word7, cdb_word6, cdb_word5, cdb_word4};

  reg [2:0]            command_class;
  reg [47:0]           command_lba;
  reg                  command_lba_high;
  reg [15:0]           command_blocks;
  reg                  command_blocks_big;
  reg [3:0]            command_alloc_words;
  reg                  command_page_requested;
  reg [48:0]           command_end;
  reg                  out_of_range;

  reg [ENTRY_BITS-1:0] target_entry;
  reg                  target_issued;
  reg                  issue_pending;
  reg                  abort_pending;

  reg                  spare_busy;
  reg [15:0]           spare_tag;
  reg                  spare_full;
  reg [7:0]            spare_response;

  reg                  done_q_valid;
  reg [ENTRY_BITS-1:0] done_q_entry;
  reg [1:0]            done_q_kind;
  reg [3:0]            done_q_age;

  reg                  own_push_pending;
  reg [ENTRY_BITS-1:0] own_push_entry;

  reg                  status_valid;
  reg                  status_spare;
  reg [ENTRY_BITS-1:0] status_entry;
  reg [1:0]            status_kind;
  reg [15:0]           status_tag;
  reg [7:0]            status_code;
  reg [23:0]           status_sense;
  reg [7:0]            status_response;

  // tag table
  wire                   answer_valid;
  wire                   answer_hit;
  wire [ENTRY_BITS-1:0]  answer_entry;
  wire                   answer_issued;
  wire                   answer_free_found;
  wire [ENTRY_BITS-1:0]  answer_free_entry;
  wire [15:0]            head_tag;
  wire [2:0]             head_code;
  wire                   head_read;
  wire                   head_waits_for_data;
  wire [ENTRY_BITS-1:0]  ready_entry;
  wire [15:0]            ready_tag;
  wire [TAG_ENTRIES-1:0] entry_valid_mask;
  wire [TAG_ENTRIES-1:0] entry_aborted_mask;
  wire                   ended_valid;
  wire [ENTRY_BITS-1:0]  ended_entry;

  wire                   lookup_valid = (state == P_DECODE);
  wire [15:0]            lookup_tag = iu_command ? iu_tag : tm_tag;
  wire                   decide = (state == P_DECIDE);

  // status queue
  wire                  head_valid;
  wire [ENTRY_BITS-1:0] head_entry;

  // data mover
  wire                  in_open;
  wire [ENTRY_BITS-1:0] in_owner;
  wire                  out_open;
  wire [ENTRY_BITS-1:0] out_owner;
  wire                  own_finished;
  wire [ENTRY_BITS-1:0] own_finished_entry;
  wire                  own_request_ready;
  wire                  cancel_done;
  wire                  mover_busy;
  wire                  in_cut_valid;
  wire [ENTRY_BITS-1:0] in_cut_entry;
  wire                  in_end_wait;
  wire [ENTRY_BITS-1:0] in_end_owner;
  wire                  in_next_ready;
  wire [ENTRY_BITS-1:0] in_next_owner;

  // IU intake
  wire command_take = command_valid & command_ready;
  wire [7:0] word_id = command_word[7:0];
  wire [15:0] word_tag = {command_word[23:16], command_word[31:24]};
  wire word_is_command = (word_id == 8'h01);
  wire word_is_task = (word_id == 8'h05);
  wire last_word = iu_command ? (word_index == 3'd7) : (word_index == 3'd3);

  assign command_ready = clock_enable & (((state == P_IDLE) & ~spare_busy) | (state == P_WORDS));

  // CDB fields, big endian; byte b of the CDB (b from 2) in bits 8(b-2)+7:8(b-2)
  wire sixteen = opcode[7];
  wire [31:0] lba_ten = {cdb[7:0], cdb[15:8], cdb[23:16], cdb[31:24]};
  wire [47:0] lba_sixteen = {cdb[23:16], cdb[31:24], cdb[39:32], cdb[47:40], cdb[55:48], cdb[63:56]};
  wire [15:0] lba_sixteen_high = {cdb[7:0], cdb[15:8]};
  wire [15:0] blocks_ten = {cdb[47:40], cdb[55:48]};
  wire [31:0] blocks_sixteen = {cdb[71:64], cdb[79:72], cdb[87:80], cdb[95:88]};
  wire [15:0] allocation_length = {cdb[15:8], cdb[23:16]};
  wire [31:0] allocation_length_sixteen = {cdb[71:64], cdb[79:72], cdb[87:80], cdb[95:88]};
  wire evpd = cdb_byte1[0];
  wire [4:0] service_action = cdb_byte1;
  wire [7:0] page_code = cdb[7:0];

  reg [2:0] class_now;

  always @* begin
    case (opcode)
      8'h00: class_now = C_TEST_UNIT_READY;
      8'h12: class_now = C_INQUIRY;
      8'h25: class_now = C_READ_CAPACITY;
      8'h9E: class_now = (service_action == 5'h10) ? C_READ_CAPACITY_SIXTEEN : C_OTHER;
      8'h28: class_now = C_READ;
      8'h88: class_now = C_READ;
      8'h2A: class_now = C_WRITE;
      8'h8A: class_now = C_WRITE;
      default: class_now = C_OTHER;
    endcase
  end

  // decision on a command IU
  wire command_is_data = (command_class == C_READ) | (command_class == C_WRITE);
  wire command_needs_issue = command_is_data & ~command_blocks_big & ~out_of_range
                           & (command_blocks != 16'd0);
  wire command_inquiry = (command_class == C_INQUIRY);
  wire command_capacity = (command_class == C_READ_CAPACITY);
  wire command_capacity_sixteen = (command_class == C_READ_CAPACITY_SIXTEEN);
  wire command_field_invalid = (command_is_data & command_blocks_big)
                             | (command_inquiry & command_page_requested);
  wire command_own_phase = (((command_inquiry & ~command_page_requested) | command_capacity_sixteen)
                            & (command_alloc_words != 4'd0))
                         | command_capacity;

  reg [2:0] command_code;

  always @* begin
    if (!queues_ready) begin
      command_code = S_NOT_READY;
    end else if (command_class == C_OTHER) begin
      command_code = S_INVALID_OPCODE;
    end else if (command_field_invalid) begin
      command_code = S_INVALID_FIELD;
    end else if (command_is_data & out_of_range) begin
      command_code = S_LBA_RANGE;
    end else begin
      command_code = S_GOOD;
    end
  end

  wire command_refused = answer_hit | lun_nonzero | ~answer_free_found;
  wire allocate = decide & iu_command & ~command_refused;
  wire go_issue = queues_ready & command_needs_issue;
  wire go_own = queues_ready & command_own_phase;

  // decision on a task management IU
  wire target_in_output = status_valid & ~status_spare & (status_entry == answer_entry);
  wire abort_found = answer_hit & entry_valid_mask[answer_entry] & ~target_in_output;
  wire abort_start = decide & ~iu_command & ~lun_nonzero & (tm_function == 8'h01) & abort_found;

  // status queue writes: done first, then own phase ends, then the parser
  wire done_dropped = entry_aborted_mask[done_q_entry];
  wire done_push = done_q_valid & (done_q_kind != 2'd3) & ~done_dropped;
  wire done_retire = done_q_valid & (done_q_kind == 2'd3);
  wire own_dropped = entry_aborted_mask[own_push_entry];
  wire own_push = own_push_pending & ~own_dropped & ~done_push;
  wire parser_push = (state == P_PUSH_ENTRY) & ~done_push & ~(own_push_pending & ~own_dropped);

  wire push_valid = done_push | own_push | parser_push;
  wire [ENTRY_BITS-1:0] push_entry = done_push ? done_q_entry : own_push ? own_push_entry : target_entry;

  // head of the status queue
  wire head_blocked = head_waits_for_data
                    | (in_open & (in_owner == head_entry))
                    | (in_end_wait & (in_end_owner == head_entry))
                    | (in_next_ready & (in_next_owner == head_entry))
                    | (out_open & (out_owner == head_entry))
                    | (read_page_valid & (read_page_entry == head_entry))
                    | (write_page_valid & (write_page_entry == head_entry));
  // Pops wait while an ABORT TASK looks for its entry's queued status, so the removal index stays
  // valid and that status cannot move into the output register meanwhile.
  wire pop_hold = ~iu_command & ((state == P_DECODE) | (state == P_SUM) | (state == P_CHECK)
                                 | (state == P_DECIDE) | (state == P_ABORT_MATCH)
                                 | (state == P_ABORT_REMOVE));
  // No status is handed over while a data-in end is on its way to the bus.
  wire status_offer = status_valid & ~in_end_wait;
  wire status_take = status_offer & status_iu_ready;
  wire status_free = ~status_valid | status_take;

  // The spare goes out ahead of the queue, since its IU belongs to no queued command, while the head
  // may wait for a data phase that only a later IU ends.
  wire spare_waiting = spare_busy & ~(status_valid & status_spare);
  wire spare_load = spare_waiting & status_free;
  wire pop = head_valid & ~head_blocked & ~pop_hold & status_free & ~spare_waiting;

  // releases
  reg [TAG_ENTRIES-1:0] release_mask;
  integer i;

  wire release_own = (state == P_ABORT_CLOSE) & cancel_done & ~target_issued;

  always @* begin
    for (i = 0; i < TAG_ENTRIES; i = i + 1) begin
      release_mask[i] = (status_take & ~status_spare & (status_entry == i[ENTRY_BITS-1:0]))
                      | (done_retire & (done_q_entry == i[ENTRY_BITS-1:0]))
                      | (release_own & (target_entry == i[ENTRY_BITS-1:0]));
    end
  end

  // parser
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= P_IDLE;
    end else begin
      case (state)
        // An IU of any other ID is read as four words and answered from the spare.
        P_IDLE: begin
          if (command_take) begin
            state <= P_WORDS;
          end
        end
        P_WORDS: begin
          if (usb_resetting) begin
            state <= P_IDLE;
          end else if (command_take & last_word) begin
            state <= iu_known ? P_DECODE : P_PUSH_SPARE;
          end
        end
        P_DECODE: begin
          state <= P_SUM;
        end
        P_SUM: begin
          state <= P_CHECK;
        end
        P_CHECK: begin
          state <= P_DECIDE;
        end
        P_DECIDE: begin
          if (abort_start) begin
            state <= P_ABORT_MATCH;
          end else if (allocate & go_issue) begin
            state <= P_ISSUE;
          end else if (allocate & go_own) begin
            state <= P_OWN;
          end else if (allocate) begin
            state <= P_PUSH_ENTRY;
          end else begin
            state <= P_PUSH_SPARE;
          end
        end
        P_ISSUE: begin
          if (issue_ready) begin
            state <= P_IDLE;
          end
        end
        P_OWN: begin
          if (own_request_ready) begin
            state <= P_IDLE;
          end
        end
        P_PUSH_ENTRY: begin
          if (parser_push) begin
            state <= P_IDLE;
          end
        end
        P_PUSH_SPARE: begin
          state <= P_IDLE;
        end
        P_ABORT_MATCH: begin
          state <= P_ABORT_REMOVE;
        end
        P_ABORT_REMOVE: begin
          state <= target_issued ? P_ABORT_ENGINE : P_ABORT_CLOSE;
        end
        P_ABORT_ENGINE: begin
          if (abort_ready) begin
            state <= P_ABORT_CLOSE;
          end
        end
        P_ABORT_CLOSE: begin
          if (cancel_done) begin
            state <= P_PUSH_SPARE;
          end
        end
        default: begin
          state <= P_IDLE;
        end
      endcase
    end
  end

  // IU words
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 3'd0;
      iu_command <= 1'b0;
      iu_known <= 1'b0;
      iu_tag <= 16'd0;
      tm_function <= 8'd0;
      tm_tag <= 16'd0;
      lun_nonzero <= 1'b0;
    end else if (command_take & (state == P_IDLE)) begin
      word_index <= 3'd1;
      iu_command <= word_is_command;
      iu_known <= word_is_command | word_is_task;
      iu_tag <= word_tag;
      lun_nonzero <= 1'b0;
    end else if (command_take) begin
      word_index <= word_index + 3'd1;
      if (word_index == 3'd1) begin
        tm_function <= command_word[7:0];
        tm_tag <= word_tag;
      end
      if ((word_index == 3'd2) | (word_index == 3'd3)) begin
        lun_nonzero <= lun_nonzero | (command_word != 32'd0);
      end
    end
  end

  // CDB bytes 0 to 13
  // Each IU word of the CDB has a clock gate of its own, open only in the cycle that takes the word,
  // so its registers load on every edge that the gate passes. They keep their reset, because the
  // decode also reads them after a task management IU, which writes none of them.
  wire cdb_take = command_take & (state == P_WORDS);
  wire cdb_word4_clk;
  wire cdb_word5_clk;
  wire cdb_word6_clk;
  wire cdb_word7_clk;

  clock_gate u_cdb_word4_gate (
    .clk         (clk),
    .enable      (cdb_take & (word_index == 3'd4)),
    .test_enable (1'b0),
    .gated_clk   (cdb_word4_clk)
  );

  clock_gate u_cdb_word5_gate (
    .clk         (clk),
    .enable      (cdb_take & (word_index == 3'd5)),
    .test_enable (1'b0),
    .gated_clk   (cdb_word5_clk)
  );

  clock_gate u_cdb_word6_gate (
    .clk         (clk),
    .enable      (cdb_take & (word_index == 3'd6)),
    .test_enable (1'b0),
    .gated_clk   (cdb_word6_clk)
  );

  clock_gate u_cdb_word7_gate (
    .clk         (clk),
    .enable      (cdb_take & (word_index == 3'd7)),
    .test_enable (1'b0),
    .gated_clk   (cdb_word7_clk)
  );

  always @(posedge cdb_word4_clk or negedge rst_n) begin
    if (!rst_n) begin
      opcode <= 8'd0;
      cdb_byte1 <= 5'd0;
      cdb_word4 <= 16'd0;
    end else begin
      opcode <= command_word[7:0];
      cdb_byte1 <= command_word[12:8];
      cdb_word4 <= command_word[31:16];
    end
  end

  always @(posedge cdb_word5_clk or negedge rst_n) begin
    if (!rst_n) begin
      cdb_word5 <= 32'd0;
    end else begin
      cdb_word5 <= command_word;
    end
  end

  always @(posedge cdb_word6_clk or negedge rst_n) begin
    if (!rst_n) begin
      cdb_word6 <= 32'd0;
    end else begin
      cdb_word6 <= command_word;
    end
  end

  always @(posedge cdb_word7_clk or negedge rst_n) begin
    if (!rst_n) begin
      cdb_word7 <= 16'd0;
    end else begin
      cdb_word7 <= command_word[15:0];
    end
  end

  // CDB decode and range check
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_class <= C_TEST_UNIT_READY;
      command_lba <= 48'd0;
      command_lba_high <= 1'b0;
      command_blocks <= 16'd0;
      command_blocks_big <= 1'b0;
      command_alloc_words <= 4'd0;
      command_page_requested <= 1'b0;
    end else if (state == P_DECODE) begin
      command_class <= class_now;
      command_lba <= sixteen ? lba_sixteen : {16'd0, lba_ten};
      command_lba_high <= sixteen & (lba_sixteen_high != 16'd0);
      command_blocks <= sixteen ? blocks_sixteen[15:0] : blocks_ten;
      command_blocks_big <= sixteen & (blocks_sixteen[31:16] != 16'd0);
      if (sixteen) begin
        command_alloc_words <= (allocation_length_sixteen[31:5] != 27'd0) ? 4'd8
                             : {1'b0, allocation_length_sixteen[4:2]};
      end else begin
        command_alloc_words <= (allocation_length >= 16'd36) ? 4'd9 : allocation_length[5:2];
      end
      command_page_requested <= evpd | (page_code != 8'd0);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_end <= 49'd0;
    end else if (state == P_SUM) begin
      command_end <= {1'b0, command_lba} + {33'd0, command_blocks};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_range <= 1'b0;
    end else if (state == P_CHECK) begin
      out_of_range <= command_lba_high | (command_end > {1'b0, capacity});
    end
  end

  // target entry and engine handshakes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_entry <= {ENTRY_BITS{1'b0}};
      target_issued <= 1'b0;
    end else if (allocate) begin
      target_entry <= answer_free_entry;
      target_issued <= 1'b0;
    end else if (abort_start) begin
      target_entry <= answer_entry;
      target_issued <= answer_issued;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pending <= 1'b0;
    end else if (allocate & go_issue) begin
      issue_pending <= 1'b1;
    end else if (issue_ready) begin
      issue_pending <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
    end else if ((state == P_ABORT_REMOVE) & target_issued) begin
      abort_pending <= 1'b1;
    end else if (abort_ready) begin
      abort_pending <= 1'b0;
    end
  end

  assign issue_valid = issue_pending;
  assign issue_entry = target_entry;
  assign issue_write = (command_class == C_WRITE);
  assign issue_lba = command_lba;
  assign issue_blocks = command_blocks;

  assign abort_valid = abort_pending;
  assign abort_entry = target_entry;

  // spare record
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_tag <= 16'd0;
      spare_full <= 1'b0;
      spare_response <= 8'd0;
    end else if (command_take & (state == P_IDLE) & ~word_is_command & ~word_is_task) begin
      spare_tag <= word_tag;
      spare_full <= 1'b0;
      spare_response <= R_INVALID_IU;
    end else if (decide & ~allocate & ~abort_start) begin
      spare_tag <= iu_tag;
      spare_full <= iu_command & ~answer_hit & ~lun_nonzero;
      if (iu_command & answer_hit) begin
        spare_response <= R_OVERLAPPED_TAG;
      end else if (lun_nonzero) begin
        spare_response <= R_INCORRECT_LUN;
      end else if (tm_function != 8'h01) begin
        spare_response <= R_NOT_SUPPORTED;
      end else begin
        spare_response <= R_COMPLETE;
      end
    end else if ((state == P_ABORT_CLOSE) & cancel_done) begin
      spare_tag <= iu_tag;
      spare_full <= 1'b0;
      spare_response <= R_COMPLETE;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_busy <= 1'b0;
    end else if (state == P_PUSH_SPARE) begin
      spare_busy <= 1'b1;
    end else if (status_take & status_spare) begin
      spare_busy <= 1'b0;
    end
  end

  // done from the engine, written into the queue in the next cycle
  assign done_ready = clock_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q_valid <= 1'b0;
      done_q_entry <= {ENTRY_BITS{1'b0}};
      done_q_kind <= 2'd0;
      done_q_age <= 4'd0;
    end else if (done_valid | done_q_valid) begin
      done_q_valid <= done_valid;
      done_q_entry <= done_entry;
      done_q_kind <= done_kind;
      done_q_age <= done_age;
    end
  end

  wire [2:0] done_code = (done_q_kind == 2'd0) ? S_GOOD
                       : (done_q_kind == 2'd1) ? S_MEDIUM_ERROR : S_ABORTED;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_latency_valid <= 1'b0;
    end else if (done_push | status_latency_valid) begin
      status_latency_valid <= done_push;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_latency <= 8'd0;
    end else if (done_push) begin
      status_latency <= {4'd0, done_q_age} + 8'd1;
    end
  end

  // Every sense IU of a command must enter the queue within 8 cycles of its completion entry.
  always @(posedge clk) begin
    if (rst_n && status_latency_valid) begin
      assert (status_latency <= 8'd8);
    end
  end

  // The tag lookup answers in the cycle after the request.
  always @(posedge clk) begin
    if (rst_n && state == P_SUM) begin
      assert (answer_valid);
    end
  end

  // own phase ends
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_push_pending <= 1'b0;
      own_push_entry <= {ENTRY_BITS{1'b0}};
    end else if (own_finished) begin
      own_push_pending <= 1'b1;
      own_push_entry <= own_finished_entry;
    end else if (own_push | own_dropped) begin
      own_push_pending <= 1'b0;
    end
  end

  // status IU register
  reg [1:0]  head_kind;
  reg [7:0]  head_status;
  reg [23:0] head_sense;

  always @* begin
    head_kind = 2'd1;
    head_status = 8'h02;
    case (head_code)
      S_GOOD: begin
        head_kind = 2'd0;
        head_status = 8'h00;
        head_sense = 24'h000000;
      end
      S_NOT_READY: head_sense = 24'h020400;
      S_INVALID_OPCODE: head_sense = 24'h052000;
      S_LBA_RANGE: head_sense = 24'h052100;
      S_INVALID_FIELD: head_sense = 24'h052400;
      S_MEDIUM_ERROR: head_sense = head_read ? 24'h031100 : 24'h030C00;
      default: head_sense = 24'h0B0000;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      status_spare <= 1'b0;
      status_entry <= {ENTRY_BITS{1'b0}};
      status_kind <= 2'd0;
      status_tag <= 16'd0;
      status_code <= 8'd0;
      status_sense <= 24'd0;
      status_response <= 8'd0;
    end else if (spare_load | pop) begin
      status_valid <= 1'b1;
      status_spare <= spare_load;
      status_entry <= head_entry;
      if (spare_load) begin
        status_kind <= spare_full ? 2'd0 : 2'd2;
        status_tag <= spare_tag;
        status_code <= spare_full ? 8'h28 : 8'h00;
        status_sense <= 24'd0;
        status_response <= spare_response;
      end else begin
        status_kind <= head_kind;
        status_tag <= head_tag;
        status_code <= head_status;
        status_sense <= head_sense;
        status_response <= 8'd0;
      end
    end else if (status_take) begin
      status_valid <= 1'b0;
    end
  end

  assign status_iu_valid = status_offer;
  assign status_iu_kind = status_kind;
  assign status_iu_tag = status_tag;
  assign status_iu_status = status_code;
  assign status_iu_sense = status_sense;
  assign status_iu_response = status_response;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commands_outstanding <= 1'b0;
    end else begin
      commands_outstanding <= |entry_valid_mask;
    end
  end

  // An allocated entry alone does not keep the clock. A done wakes the unit through the completion
  // stages ahead of it, and its age counts on in the correlator while it waits, so the latency
  // count stays exact.
  assign busy = (state != P_IDLE) | spare_busy | (commands_outstanding != (|entry_valid_mask))
              | head_valid | status_valid | done_q_valid | own_push_pending | status_latency_valid
              | mover_busy;

  tag_table #(
    .TAG_ENTRIES (TAG_ENTRIES)
  ) u_tag_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lookup_valid        (lookup_valid),
    .lookup_tag          (lookup_tag),
    .answer_valid        (answer_valid),
    .answer_hit          (answer_hit),
    .answer_entry        (answer_entry),
    .answer_issued       (answer_issued),
    .answer_free_found   (answer_free_found),
    .answer_free_entry   (answer_free_entry),
    .allocate_valid      (allocate),
    .allocate_entry      (answer_free_entry),
    .allocate_tag        (iu_tag),
    .allocate_read       (command_class == C_READ),
    .allocate_code       (command_code),
    .issued_valid        ((state == P_ISSUE) & issue_ready),
    .issued_entry        (target_entry),
    .code_valid          (done_push),
    .code_entry          (done_q_entry),
    .code_value          (done_code),
    .abort_mark_valid    (abort_start),
    .abort_mark_entry    (answer_entry),
    .cut_valid           (in_cut_valid),
    .cut_entry           (in_cut_entry),
    .cut_code            (S_ABORTED),
    .ended_valid         (ended_valid),
    .ended_entry         (ended_entry),
    .release_mask        (release_mask),
    .head_entry          (head_entry),
    .head_tag            (head_tag),
    .head_code           (head_code),
    .head_read           (head_read),
    .head_waits_for_data (head_waits_for_data),
    .ready_entry         (ready_entry),
    .ready_tag           (ready_tag),
    .entry_valid_mask    (entry_valid_mask),
    .entry_aborted_mask  (entry_aborted_mask)
  );

  uas_status_queue #(
    .DEPTH      (TAG_ENTRIES),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_status_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_valid  (push_valid),
    .push_entry  (push_entry),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .pop         (pop),
    .match_valid (state == P_ABORT_MATCH),
    .match_entry (target_entry),
    .remove      (state == P_ABORT_REMOVE)
  );

  uas_data_mover #(
    .TAG_ENTRIES (TAG_ENTRIES),
    .ENTRY_BITS  (ENTRY_BITS)
  ) u_data_mover (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clock_enable         (clock_enable),
    .usb_resetting        (usb_resetting),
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
    .u_request            (u_request),
    .u_grant              (u_grant),
    .u_write              (u_write),
    .u_address            (u_address),
    .u_write_data         (u_write_data),
    .u_byte_enable        (u_byte_enable),
    .u_read_valid         (u_read_valid),
    .u_read_data          (u_read_data),
    .data_in_valid        (data_in_valid),
    .data_in_ready        (data_in_ready),
    .data_in_word         (data_in_word),
    .data_in_last         (data_in_last),
    .data_in_empty        (data_in_empty),
    .data_out_valid       (data_out_valid),
    .data_out_ready       (data_out_ready),
    .data_out_word        (data_out_word),
    .data_out_marker      (data_out_marker),
    .data_out_allow_valid (data_out_allow_valid),
    .data_out_allow_ready (data_out_allow_ready),
    .data_out_allow_words (data_out_allow_words),
    .data_out_allow_withdraw (data_out_allow_withdraw),
    .ready_iu_valid       (ready_iu_valid),
    .ready_iu_ready       (ready_iu_ready),
    .ready_iu_write       (ready_iu_write),
    .ready_iu_tag         (ready_iu_tag),
    .ready_entry          (ready_entry),
    .ready_tag            (ready_tag),
    .entry_aborted_mask   (entry_aborted_mask),
    .ended_valid          (ended_valid),
    .ended_entry          (ended_entry),
    .own_request_valid    (state == P_OWN),
    .own_request_ready    (own_request_ready),
    .own_request_entry    (target_entry),
    .own_request_capacity (command_capacity | command_capacity_sixteen),
    .own_request_sixteen  (command_capacity_sixteen),
    .own_request_words    (command_capacity ? 4'd2 : command_alloc_words),
    .own_finished         (own_finished),
    .own_finished_entry   (own_finished_entry),
    .inquiry_data         (inquiry_data),
    .capacity             (capacity),
    .cancel_valid         (state == P_ABORT_CLOSE),
    .cancel_entry         (target_entry),
    .cancel_done          (cancel_done),
    .cut_valid            (cut_valid),
    .cut_ready            (cut_ready),
    .cut_entry            (cut_entry),
    .order_queued         (order_queued),
    .in_cut_valid         (in_cut_valid),
    .in_cut_entry         (in_cut_entry),
    .in_end_wait          (in_end_wait),
    .in_end_owner         (in_end_owner),
    .in_next_ready        (in_next_ready),
    .in_next_owner        (in_next_owner),
    .in_open              (in_open),
    .in_owner             (in_owner),
    .out_open             (out_open),
    .out_owner            (out_owner),
    .busy                 (mover_busy)
  );

endmodule

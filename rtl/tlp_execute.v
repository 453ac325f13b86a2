// Executes inbound TLPs one at a time, in arrival order.
// A memory write is merged into 64-bit words with byte enables and written through crossbar port W or
// the queue memories; the next TLP starts only after its last word has been accepted, so a completion
// entry never overtakes data. A memory read is answered with completions split at 128-byte
// boundaries, and completions for the mailbox are passed on with their tag, DW1 and first data word.
module tlp_execute (
  input clk,
  input rst_n,
  input in_valid,
  output in_ready,
  input [31:0] in_data,
  input in_last,
  input [63:16] window_base,
  input [15:0] requester_id,
  input queues_ready,
  input [7:0] page_write_allowed,
  input [7:0] page_read_allowed,
  output w_request,
  input w_grant,
  output [11:0] w_address,
  output [63:0] w_write_data,
  output [7:0] w_byte_enable,
  output r_request,
  input r_grant,
  output [11:0] r_address,
  input r_read_valid,
  input [63:0] r_read_data,
  output queue_request,
  input queue_grant,
  output queue_write,
  output [1:0] queue_target,
  output [7:0] queue_address,
  output [63:0] queue_write_data,
  output [7:0] queue_byte_enable,
  input queue_read_valid,
  input [63:0] queue_read_data,
  output cpl_valid,
  input cpl_ready,
  output [31:0] cpl_data,
  output cpl_last,
  output completion_valid,
  output [7:0] completion_tag,
  output [31:0] completion_status,
  output [31:0] completion_data,
  output window_error,
  output page_error,
  output active
);

  localparam STATE_HEADER = 4'd0;
  localparam STATE_DECODE = 4'd1;
  localparam STATE_WRITE = 4'd2;
  localparam STATE_FLUSH = 4'd3;
  localparam STATE_DRAIN = 4'd4;
  localparam STATE_COMPLETION = 4'd5;
  localparam STATE_READ_SETUP = 4'd6;
  localparam STATE_READ_HEADER = 4'd7;
  localparam STATE_READ_DATA = 4'd8;
  localparam STATE_ERROR = 4'd9;

  localparam TARGET_SUBMISSION = 2'd0;
  localparam TARGET_PRP = 2'd1;
  localparam TARGET_COMPLETION = 2'd2;

  localparam STATUS_SUCCESS = 3'b000;
  localparam STATUS_UNSUPPORTED = 3'b001;
  localparam STATUS_ABORT = 3'b100;

  reg [3:0] state;
  reg [1:0] header_index;
  reg [1:0] header_format;
  reg [4:0] header_type;
  reg [2:0] header_class;
  reg header_poisoned;
  reg [1:0] header_attr;
  reg [9:0] header_length;
  reg [31:0] header1;
  reg [31:0] header2;
  reg [31:2] header3;
  reg packet_ended;

  // header fields
  wire four_words = header_format[0];
  wire with_data = header_format[1];
  wire is_memory = header_type == 5'b00000;
  wire is_completion = header_type == 5'b01010;
  wire [63:2] address = four_words ? {header2, header3} : {32'h0000_0000, header2[31:2]};
  wire window_hit = address[63:16] == window_base;
  wire page_region = ~address[15];
  wire [2:0] page = address[14:12];
  wire [10:0] length = {header_length == 10'd0, header_length};
  wire [3:0] first_be = header1[3:0];
  wire [3:0] last_be = header1[7:4];
  // poisoned write data is dropped
  wire write_allowed = window_hit & ~header_poisoned & (~page_region | (queues_ready & page_write_allowed[page]));
  wire read_allowed = ~page_region | (queues_ready & page_read_allowed[page]);
  wire [2:0] read_status = ~window_hit ? STATUS_UNSUPPORTED : read_allowed ? STATUS_SUCCESS : STATUS_ABORT;

  // byte count and lower address of a read
  wire [1:0] lead_bytes = first_be[0] ? 2'd0 : first_be[1] ? 2'd1 : first_be[2] ? 2'd2 : first_be[3] ? 2'd3 : 2'd0;
  wire [3:1] end_be = (length == 11'd1) ? first_be[3:1] : last_be[3:1];
  wire [1:0] trail_bytes = end_be[3] ? 2'd0 : end_be[2] ? 2'd1 : end_be[1] ? 2'd2 : 2'd3;
  wire [12:0] request_bytes = {length, 2'b00} - {11'd0, lead_bytes} - {11'd0, trail_bytes};
  wire [9:0] request_qwords = (length[10:1] + {9'd0, length[0] | address[2]});

  // request fields kept for the whole TLP, beside the header words, which stay until the next TLP
  reg [13:0] word_address;
  reg [10:0] words_left;
  reg first_word;
  reg write_enabled;
  reg [2:0] status;
  reg [12:0] bytes_left;
  reg [1:0] lower_byte;

  // write merging
  reg low_valid;
  reg [31:0] low_data;
  reg [3:0] low_be;
  reg write_valid;
  reg write_page;
  reg [1:0] write_target;
  reg [11:0] write_index;
  reg [63:0] write_data;
  reg [7:0] write_be;

  wire in_write = state == STATE_WRITE;
  wire high_half = word_address[0];
  wire final_word = (words_left == 11'd1) | in_last;
  wire write_issue = high_half | final_word;
  wire write_take = in_write & in_valid & (~write_issue | ~write_valid);
  wire [3:0] word_be = first_word ? first_be : (words_left == 11'd1) ? last_be : 4'hF;
  wire [31:0] memory_word = {in_data[7:0], in_data[15:8], in_data[23:16], in_data[31:24]};
  wire [63:0] merged_data = high_half ? {memory_word, low_data} : {32'h0000_0000, memory_word};
  wire [7:0] merged_be = high_half ? {word_be, low_valid ? low_be : 4'h0} : {4'h0, word_be};

  wire write_map_page;
  wire write_map_submission;
  wire write_map_prp;
  wire write_map_completion;
  wire [11:0] write_map_index;
  tlp_window_map u_write_map (
    .offset(word_address[13:1]),
    .page(write_map_page),
    .submission(write_map_submission),
    .prp(write_map_prp),
    .completion(write_map_completion),
    .index(write_map_index)
  );

  // SQ and PRP memories have no byte enables, so only whole words are written there
  wire whole_word = merged_be == 8'hFF;
  wire write_mapped = write_map_page | write_map_completion | ((write_map_submission | write_map_prp) & whole_word);
  wire write_load = write_take & write_issue & write_enabled & write_mapped & (merged_be != 8'h00);
  wire write_accept = write_valid & (write_page ? w_grant : queue_grant);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      low_valid <= 1'b0;
    else if (write_take)
      low_valid <= ~write_issue;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_valid <= 1'b0;
    else if (write_load)
      write_valid <= 1'b1;
    else if (write_accept)
      write_valid <= 1'b0;

  // The low half and the merged write each have a clock gate of their own, open only in their write
  // cycle, so they load on every edge that the gate passes.
  wire low_clk;
  wire write_word_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (write_take & ~write_issue),
    .test_enable (1'b0),
    .gated_clk   (low_clk)
  );

  clock_gate u_write_word_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (1'b0),
    .gated_clk   (write_word_clk)
  );

  always @(posedge low_clk or negedge rst_n)
    if (!rst_n) begin
      low_data <= 32'h0000_0000;
      low_be <= 4'h0;
    end else begin
      low_data <= memory_word;
      low_be <= word_be;
    end

  always @(posedge write_word_clk or negedge rst_n)
    if (!rst_n) begin
      write_page <= 1'b0;
      write_target <= TARGET_SUBMISSION;
      write_index <= 12'h000;
      write_data <= 64'h0;
      write_be <= 8'h00;
    end else begin
      write_page <= write_map_page;
      write_target <= write_map_completion ? TARGET_COMPLETION : write_map_prp ? TARGET_PRP : TARGET_SUBMISSION;
      write_index <= write_map_index;
      write_data <= merged_data;
      write_be <= merged_be;
    end

  // read issue
  wire reading = (state == STATE_READ_SETUP) | (state == STATE_READ_HEADER) | (state == STATE_READ_DATA);
  reg [12:0] issue_qword;
  reg [9:0] issue_left;
  reg read_valid;
  reg read_page;
  reg [1:0] read_target;
  reg [11:0] read_index;
  reg [1:0] in_flight;
  reg last_source_page;
  reg [1:0] reserved;

  wire read_map_page;
  wire read_map_submission;
  wire read_map_prp;
  wire read_map_completion;
  wire [11:0] read_map_index;
  tlp_window_map u_read_map (
    .offset(issue_qword),
    .page(read_map_page),
    .submission(read_map_submission),
    .prp(read_map_prp),
    .completion(read_map_completion),
    .index(read_map_index)
  );

  // Reads from different sources return after different delays, so a change of source waits until
  // nothing is in flight. Unmapped words are read as zero without any memory access.
  wire read_map_queue = read_map_submission | read_map_prp | read_map_completion;
  wire read_map_zero = ~read_map_page & ~read_map_queue;
  wire same_source = ~read_map_zero & (last_source_page == read_map_page);
  wire issue = reading & (issue_left != 10'd0) & ~read_valid & ~reserved[1] &
               ((in_flight == 2'd0) | same_source);
  wire issue_memory = issue & ~read_map_zero;
  wire issue_zero = issue & read_map_zero;
  wire read_accept = read_valid & (read_page ? r_grant : queue_grant);
  wire data_return = (r_read_valid | queue_read_valid) & (in_flight != 2'd0);

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_page <= 1'b0;
      read_target <= TARGET_SUBMISSION;
      read_index <= 12'h000;
      last_source_page <= 1'b0;
    end else if (issue_memory) begin
      read_valid <= 1'b1;
      read_page <= read_map_page;
      read_target <= read_map_completion ? TARGET_COMPLETION : read_map_prp ? TARGET_PRP : TARGET_SUBMISSION;
      read_index <= read_map_index;
      last_source_page <= read_map_page;
    end else if (read_accept) begin
      read_valid <= 1'b0;
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      in_flight <= 2'd0;
    else if (read_accept | data_return)
      in_flight <= in_flight + {1'b0, read_accept} - {1'b0, data_return};

  // Read data queue of two words, with the words in flight counted against it. Completions leave at
  // the link's byte rate, far below the rate at which two words cover the read latency.
  reg [63:0] queue_word [0:1];
  reg queue_write_pointer;
  reg queue_read_pointer;
  reg [1:0] queue_count;
  wire push = data_return | issue_zero;
  wire [63:0] push_data = issue_zero ? 64'h0 : r_read_valid ? r_read_data : queue_read_data;

  wire emit_data = (state == STATE_READ_DATA) & (queue_count != 2'd0) & cpl_ready;
  wire pop = emit_data & (word_address[0] | (words_left == 11'd1));

  integer entry;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (entry = 0; entry < 2; entry = entry + 1)
        queue_word[entry] <= 64'h0;
    end else if (push) begin
      queue_word[queue_write_pointer] <= push_data;
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
      reserved <= 2'd0;
    end else begin
      if (push)
        queue_write_pointer <= ~queue_write_pointer;
      if (pop)
        queue_read_pointer <= ~queue_read_pointer;
      if (push | pop)
        queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      if (issue | pop)
        reserved <= reserved + {1'b0, issue} - {1'b0, pop};
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issue_qword <= 13'h0000;
      issue_left <= 10'd0;
    end else if (state == STATE_DECODE) begin
      issue_qword <= address[15:3];
      issue_left <= (is_memory & ~with_data & (read_status == STATUS_SUCCESS)) ? request_qwords : 10'd0;
    end else if (issue) begin
      issue_qword <= issue_qword + 13'h0001;
      issue_left <= issue_left - 10'd1;
    end

  // completion headers
  reg [1:0] header_count;
  reg [5:0] completion_words;
  reg [5:0] completion_left;
  wire [5:0] boundary_words = 6'd32 - {1'b0, word_address[4:0]};
  wire [5:0] setup_words = (words_left < {5'd0, boundary_words}) ? words_left[5:0] : boundary_words;
  wire [12:0] completion_bytes = {5'd0, completion_words, 2'b00} - (first_word ? {11'd0, lower_byte} : 13'd0);
  wire header_state = (state == STATE_READ_HEADER) | (state == STATE_ERROR);
  wire with_payload = state == STATE_READ_HEADER;
  wire [31:0] header_word0 = {1'b0, with_payload, 1'b0, 5'b01010, 1'b0, header_class, 4'h0, 2'b00, header_attr,
                              2'b00, with_payload ? {4'h0, completion_words} : 10'd0};
  wire [31:0] header_word1 = {requester_id, status, 1'b0, bytes_left[11:0]};
  wire [31:0] header_word2 = {header1[31:16], header1[15:8], 1'b0, word_address[4:0], first_word ? lower_byte : 2'b00};
  wire [63:0] head_word = queue_word[queue_read_pointer];
  wire [31:0] data_word = word_address[0] ? head_word[63:32] : head_word[31:0];

  assign cpl_valid = header_state | ((state == STATE_READ_DATA) & (queue_count != 2'd0));
  assign cpl_data = (state == STATE_READ_DATA) ? {data_word[7:0], data_word[15:8], data_word[23:16], data_word[31:24]} :
                    (header_count == 2'd0) ? header_word0 :
                    (header_count == 2'd1) ? header_word1 : header_word2;
  assign cpl_last = ((state == STATE_ERROR) & (header_count == 2'd2)) |
                    ((state == STATE_READ_DATA) & (completion_left == 6'd1));
  wire header_sent = header_state & cpl_ready;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      header_count <= 2'd0;
      completion_words <= 6'd0;
      completion_left <= 6'd0;
    end else begin
      if (state == STATE_READ_SETUP) begin
        completion_words <= setup_words;
        completion_left <= setup_words;
      end else if (emit_data) begin
        completion_left <= completion_left - 6'd1;
      end
      if (header_sent)
        header_count <= (header_count == 2'd2) ? 2'd0 : header_count + 2'd1;
    end

  // completion capture for the mailbox
  reg completion_pulse;
  reg [31:0] captured_data;
  wire completion_take = (state == STATE_COMPLETION) & (packet_ended | in_valid);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      completion_pulse <= 1'b0;
    else if (completion_take | completion_pulse)
      completion_pulse <= completion_take;

  // the captured word behind a clock gate of its own, open only for completion_take
  wire capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (completion_take),
    .test_enable (1'b0),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk or negedge rst_n)
    if (!rst_n)
      captured_data <= 32'h0000_0000;
    else
      captured_data <= packet_ended ? 32'h0000_0000 : in_data;

  assign completion_valid = completion_pulse;
  assign completion_tag = header2[15:8];
  assign completion_status = header1;
  assign completion_data = captured_data;

  // events
  reg window_pulse;
  reg page_pulse;
  wire decode_request = (state == STATE_DECODE) & is_memory;
  wire window_event = decode_request & ~window_hit;
  wire page_event = decode_request & window_hit & page_region &
                    ~(queues_ready & (with_data ? page_write_allowed[page] : page_read_allowed[page]));

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window_pulse <= 1'b0;
      page_pulse <= 1'b0;
    end else begin
      if (window_event | window_pulse)
        window_pulse <= window_event;
      if (page_event | page_pulse)
        page_pulse <= page_event;
    end

  assign window_error = window_pulse;
  assign page_error = page_pulse;

  // sequencing
  wire header_take = (state == STATE_HEADER) & in_valid;
  wire header_four = (header_index == 2'd0) ? in_data[29] : header_format[0];
  wire header_done = (header_index == 2'd3) | ((header_index == 2'd2) & ~header_four);
  wire read_done = emit_data & (words_left == 11'd1);
  wire after_packet = packet_ended;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= STATE_HEADER;
      header_index <= 2'd0;
      packet_ended <= 1'b0;
    end else begin
      if (header_take) begin
        header_index <= (header_done | in_last) ? 2'd0 : header_index + 2'd1;
        packet_ended <= in_last;
      end else if (write_take & final_word) begin
        packet_ended <= in_last;
      end

      case (state)
        STATE_HEADER:
          if (header_take & header_done)
            state <= STATE_DECODE;
        STATE_DECODE:
          if (is_memory & with_data)
            state <= after_packet ? STATE_HEADER : STATE_WRITE;
          else if (is_memory)
            state <= (read_status == STATUS_SUCCESS) ? STATE_READ_SETUP : STATE_ERROR;
          else if (is_completion)
            state <= STATE_COMPLETION;
          else
            state <= after_packet ? STATE_HEADER : STATE_DRAIN;
        STATE_WRITE:
          if (write_take & final_word)
            state <= STATE_FLUSH;
        STATE_FLUSH:
          if (~write_valid)
            state <= after_packet ? STATE_HEADER : STATE_DRAIN;
        STATE_DRAIN:
          if (in_valid & in_last)
            state <= STATE_HEADER;
        STATE_COMPLETION:
          if (completion_take)
            state <= (packet_ended | in_last) ? STATE_HEADER : STATE_DRAIN;
        STATE_READ_SETUP:
          state <= STATE_READ_HEADER;
        STATE_READ_HEADER:
          if (header_sent & (header_count == 2'd2))
            state <= STATE_READ_DATA;
        STATE_READ_DATA:
          if (read_done)
            state <= after_packet ? STATE_HEADER : STATE_DRAIN;
          else if (emit_data & (completion_left == 6'd1))
            state <= STATE_READ_SETUP;
        STATE_ERROR:
          if (header_sent & (header_count == 2'd2))
            state <= after_packet ? STATE_HEADER : STATE_DRAIN;
        default:
          state <= STATE_HEADER;
      endcase
    end

  // Header words. Each has a clock gate of its own, open only in the cycle that takes the word, so
  // it loads on every edge that the gate passes.
  wire [3:0] header_clk;

  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : g_header_gate
      clock_gate u_gate (
        .clk         (clk),
        .enable      (header_take & (header_index == word)),
        .test_enable (1'b0),
        .gated_clk   (header_clk[word])
      );
    end
  endgenerate

  always @(posedge header_clk[0] or negedge rst_n)
    if (!rst_n) begin
      header_format <= 2'b00;
      header_type <= 5'b00000;
      header_class <= 3'd0;
      header_poisoned <= 1'b0;
      header_attr <= 2'd0;
      header_length <= 10'd0;
    end else begin
      header_format <= in_data[30:29];
      header_type <= in_data[28:24];
      header_class <= in_data[22:20];
      header_poisoned <= in_data[14];
      header_attr <= in_data[13:12];
      header_length <= in_data[9:0];
    end

  always @(posedge header_clk[1] or negedge rst_n)
    if (!rst_n)
      header1 <= 32'h0000_0000;
    else
      header1 <= in_data;

  always @(posedge header_clk[2] or negedge rst_n)
    if (!rst_n)
      header2 <= 32'h0000_0000;
    else
      header2 <= in_data;

  always @(posedge header_clk[3] or negedge rst_n)
    if (!rst_n)
      header3 <= 30'h0000_0000;
    else
      header3 <= in_data[31:2];

  // request fields
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_address <= 14'h0000;
      words_left <= 11'd0;
      first_word <= 1'b0;
      write_enabled <= 1'b0;
      status <= STATUS_SUCCESS;
      bytes_left <= 13'd0;
      lower_byte <= 2'd0;
    end else if (state == STATE_DECODE) begin
      word_address <= address[15:2];
      words_left <= length;
      first_word <= 1'b1;
      write_enabled <= write_allowed;
      status <= read_status;
      bytes_left <= request_bytes;
      lower_byte <= lead_bytes;
    end else if (write_take | emit_data) begin
      word_address <= word_address + 14'h0001;
      words_left <= words_left - 11'd1;
      if (write_take)
        first_word <= 1'b0;
      if (emit_data & (completion_left == 6'd1)) begin
        first_word <= 1'b0;
        bytes_left <= bytes_left - completion_bytes;
      end
    end

  assign in_ready = (state == STATE_HEADER) | (state == STATE_DRAIN) |
                    ((state == STATE_COMPLETION) & ~packet_ended) |
                    (in_write & (~write_issue | ~write_valid));

  // crossbar and queue memory requests
  assign w_request = write_valid & write_page;
  assign w_address = write_index;
  assign w_write_data = write_data;
  assign w_byte_enable = write_be;
  assign r_request = read_valid & read_page;
  assign r_address = read_index;

  wire queue_write_side = write_valid & ~write_page;
  assign queue_request = queue_write_side | (read_valid & ~read_page);
  assign queue_write = queue_write_side;
  assign queue_target = queue_write_side ? write_target : read_target;
  assign queue_address = queue_write_side ? write_index[7:0] : read_index[7:0];
  assign queue_write_data = write_data;
  assign queue_byte_enable = write_be;

  assign active = (state != STATE_HEADER) | write_valid | read_valid | (in_flight != 2'd0) |
                  completion_pulse | window_pulse | page_pulse;

endmodule

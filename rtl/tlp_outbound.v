// Builds the outbound TLPs: completions from the executor, the SQ tail and CQ head doorbell writes
// and the mailbox request, taken whole and in round robin. It also matches inbound completions
// against a waiting non-posted mailbox request. The mailbox header and data are read straight from
// the configuration registers, which hold them until the request is done.
module tlp_outbound (
  input clk,
  input rst_n,
  input clock_enable,
  input [63:12] ssd_bar,
  input [15:0] queue_id,
  input [15:0] requester_id,
  input cpl_valid,
  output cpl_ready,
  input [31:0] cpl_data,
  input cpl_last,
  input sq_doorbell_request,
  output sq_doorbell_grant,
  input [15:0] sq_doorbell_value,
  input cq_doorbell_request,
  output cq_doorbell_grant,
  input [15:0] cq_doorbell_value,
  input mailbox_start,
  output mailbox_taken,
  input [127:0] mailbox_header,
  input [31:0] mailbox_data,
  input mailbox_has_data,
  input mailbox_non_posted,
  output mailbox_done,
  output mailbox_status_error,
  output [31:0] mailbox_completion,
  output [31:0] mailbox_read_data,
  input completion_valid,
  input [7:0] completion_tag,
  input [31:0] completion_status,
  input [31:0] completion_data,
  output unexpected_completion,
  output out_valid,
  input out_ready,
  output [31:0] out_data,
  output out_last,
  output active
);

  localparam SOURCE_COMPLETION = 2'd0;
  localparam SOURCE_SQ_DOORBELL = 2'd1;
  localparam SOURCE_CQ_DOORBELL = 2'd2;
  localparam SOURCE_MAILBOX = 2'd3;

  reg alive;
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      alive <= 1'b0;
    else if (~alive)
      alive <= 1'b1;

  // mailbox request
  reg mailbox_pending;
  reg mailbox_waiting;

  // source selection, round robin from the source after the last one served
  reg busy_sending;
  reg [1:0] source;
  reg [2:0] word_index;
  wire [3:0] requests = {mailbox_pending, cq_doorbell_request, sq_doorbell_request, cpl_valid};
  wire [3:0] rotated = (source == 2'd0) ? {requests[0], requests[3:1]} :
                       (source == 2'd1) ? {requests[1:0], requests[3:2]} :
                       (source == 2'd2) ? {requests[2:0], requests[3]} : requests;
  wire [1:0] offset = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : {2{rotated[3]}};
  wire [1:0] pick = source + 2'd1 + offset;
  wire start = alive & clock_enable & ~busy_sending & (requests != 4'h0);

  assign sq_doorbell_grant = start & (pick == SOURCE_SQ_DOORBELL);
  assign cq_doorbell_grant = start & (pick == SOURCE_CQ_DOORBELL);

  // doorbell address, SSD_BAR + 1000h + 8 x QID, + 4 for the CQ head
  reg [15:0] doorbell_value;
  reg [63:2] doorbell_address;
  wire [63:2] doorbell_sum = {ssd_bar, 10'd0} + {45'd0, queue_id, cq_doorbell_grant} + 62'h400;
  wire doorbell_long = doorbell_address[63:32] != 32'h0000_0000;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      doorbell_value <= 16'h0000;
      doorbell_address <= 62'h0;
    end else if (sq_doorbell_grant | cq_doorbell_grant) begin
      doorbell_value <= sq_doorbell_grant ? sq_doorbell_value : cq_doorbell_value;
      doorbell_address <= doorbell_sum;
    end

  wire [31:0] doorbell_word0 = {1'b0, 1'b1, doorbell_long, 5'b00000, 8'h00, 8'h00, 8'h01};
  wire [31:0] doorbell_word1 = {requester_id, 8'h00, 8'h0F};
  wire [31:0] doorbell_data = {doorbell_value[7:0], doorbell_value[15:8], 16'h0000};
  wire [31:0] doorbell_low = {doorbell_address[31:2], 2'b00};
  wire [31:0] doorbell_word = (word_index == 3'd0) ? doorbell_word0 :
                              (word_index == 3'd1) ? doorbell_word1 :
                              (word_index == 3'd2) ? (doorbell_long ? doorbell_address[63:32] : doorbell_low) :
                              (word_index == 3'd3) ? (doorbell_long ? doorbell_low : doorbell_data) :
                              doorbell_data;
  wire [2:0] doorbell_end = doorbell_long ? 3'd4 : 3'd3;

  // mailbox words, three or four header words by the format field, then the data word
  wire mailbox_long = mailbox_header[125];
  wire [31:0] mailbox_word = (word_index == 3'd0) ? mailbox_header[127:96] :
                             (word_index == 3'd1) ? mailbox_header[95:64] :
                             (word_index == 3'd2) ? mailbox_header[63:32] :
                             ((word_index == 3'd3) & mailbox_long) ? mailbox_header[31:0] : mailbox_data;
  wire [2:0] mailbox_end = 3'd2 + {2'b00, mailbox_long} + {2'b00, mailbox_has_data};

  wire doorbell_source = (source == SOURCE_SQ_DOORBELL) | (source == SOURCE_CQ_DOORBELL);
  wire from_completion = source == SOURCE_COMPLETION;
  assign out_valid = busy_sending & (from_completion ? cpl_valid : 1'b1);
  assign out_data = from_completion ? cpl_data : doorbell_source ? doorbell_word : mailbox_word;
  assign out_last = from_completion ? cpl_last :
                    doorbell_source ? (word_index == doorbell_end) : (word_index == mailbox_end);
  assign cpl_ready = busy_sending & from_completion & out_ready;
  wire sent = out_valid & out_ready;
  wire finished = sent & out_last;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy_sending <= 1'b0;
      source <= SOURCE_MAILBOX;
      word_index <= 3'd0;
    end else begin
      if (start) begin
        busy_sending <= 1'b1;
        source <= pick;
        word_index <= 3'd0;
      end else if (finished) begin
        busy_sending <= 1'b0;
      end else if (sent) begin
        word_index <= word_index + 3'd1;
      end
    end

  // mailbox state
  wire mailbox_sent = finished & (source == SOURCE_MAILBOX);
  wire matched = completion_valid & mailbox_waiting & (completion_tag == mailbox_header[79:72]);
  wire accept_start = alive & mailbox_start & ~mailbox_pending & ~mailbox_waiting;
  assign mailbox_taken = accept_start & clock_enable;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mailbox_pending <= 1'b0;
      mailbox_waiting <= 1'b0;
    end else begin
      if (accept_start | mailbox_sent)
        mailbox_pending <= accept_start;
      if (mailbox_sent | matched)
        mailbox_waiting <= mailbox_sent & mailbox_non_posted;
    end

  // mailbox results and completion events
  reg done_q;
  reg status_error_q;
  reg unexpected_q;
  reg [31:0] completion_q;
  reg [31:0] read_data_q;
  wire done_event = (mailbox_sent & ~mailbox_non_posted) | matched;
  wire unexpected_event = completion_valid & ~matched;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done_q <= 1'b0;
      unexpected_q <= 1'b0;
    end else begin
      if (done_event | done_q)
        done_q <= done_event;
      if (unexpected_event | unexpected_q)
        unexpected_q <= unexpected_event;
    end

  // The results have a clock gate of their own, open only for done_event, so they load on every
  // edge that it passes. The configuration registers show them at any time, so they keep their reset.
  wire result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (done_event),
    .test_enable (1'b0),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk or negedge rst_n)
    if (!rst_n) begin
      status_error_q <= 1'b0;
      completion_q <= 32'h0000_0000;
      read_data_q <= 32'h0000_0000;
    end else begin
      status_error_q <= matched & (completion_status[15:13] != 3'b000);
      completion_q <= matched ? completion_status : 32'h0000_0000;
      read_data_q <= matched ? completion_data : 32'h0000_0000;
    end

  assign mailbox_done = done_q;
  assign mailbox_status_error = status_error_q;
  assign mailbox_completion = completion_q;
  assign mailbox_read_data = read_data_q;
  assign unexpected_completion = unexpected_q;

  assign active = busy_sending | mailbox_pending | done_q | unexpected_q;

endmodule

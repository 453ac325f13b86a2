// Words of the IUs written to the status FIFO, built from one compact queue entry
module usb_iu_builder (
  input         ready_iu,
  input         ready_write,
  input  [15:0] ready_tag,
  input  [1:0]  status_kind,
  input  [15:0] status_tag,
  input  [7:0]  status_code,
  input  [23:0] status_sense,
  input  [3:0]  word_index,
  output [31:0] word,
  output        last
);

  localparam [1:0] KIND_SENSE    = 2'd1;
  localparam [1:0] KIND_RESPONSE = 2'd2;

  wire        response;
  wire        with_sense;
  wire [15:0] tag;
  wire [7:0]  iu_id;
  wire [31:0] first_word;
  wire [31:0] status_word;

  assign response   = status_kind == KIND_RESPONSE;
  assign with_sense = status_kind == KIND_SENSE;
  assign tag        = ready_iu ? ready_tag : status_tag;

  // IU ID
  assign iu_id = ready_iu    ? {7'b0000011, ready_write} :
                 response    ? 8'h04 :
                               8'h03;

  // Byte 0 is the IU ID, byte 2 and 3 the tag, most significant byte first
  assign first_word = {tag[7:0], tag[15:8], 8'h00, iu_id};

  // Sense IU: STATUS in byte 6, LENGTH in bytes 14 and 15, fixed-format sense data from
  // byte 16 (response code 70h, key, additional length 0Ah, ASC, ASCQ). Response IU:
  // RESPONSE CODE in byte 7.
  assign status_word = word_index == 4'd0 ? first_word :
                       word_index == 4'd1 ? (response ? {status_code, 24'h000000} : {8'h00, status_code, 16'h0000}) :
                       word_index == 4'd3 ? (with_sense ? 32'h12000000 : 32'h00000000) :
                       word_index == 4'd4 ? {8'h00, status_sense[23:16], 8'h00, 8'h70} :
                       word_index == 4'd5 ? 32'h0A000000 :
                       word_index == 4'd7 ? {16'h0000, status_sense[7:0], status_sense[15:8]} :
                                            32'h00000000;

  assign word = ready_iu ? first_word : status_word;

  assign last = ready_iu    ? 1'b1 :
                response    ? word_index == 4'd1 :
                with_sense  ? word_index == 4'd8 :
                              word_index == 4'd3;

endmodule

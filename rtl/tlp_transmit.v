// Outbound TLP transmitter in the pcie clock domain.
// Words from the core crossing are sent a byte per cycle, header byte 0 first, and a TLP starts only
// against a credit from the link controller, once its whole header has been gathered from the
// crossing. Control is reset by credit_rst_n alone, so a soft reset that clears the crossing never
// cuts a TLP: the rest of the payload goes out as zero bytes up to the length that the header gives,
// with last on the final byte. A header still partly gathered is dropped instead.
module tlp_transmit (
  input pcie_clk,
  input credit_rst_n,
  input crossing_up,
  input pcie_tx_credit,
  output [7:0] pcie_tx_data,
  output pcie_tx_valid,
  output pcie_tx_last,
  input fifo_valid,
  output fifo_ready,
  input [32:0] fifo_data
);

  // credit counter
  reg credit_q;
  reg [7:0] credits;
  wire [31:0] header [0:3];
  reg [2:0] gathered;
  reg [2:0] header_index;
  reg sending;
  reg padding;
  reg word_valid;
  reg word_last;
  reg [31:0] word;
  reg [1:0] lane;
  reg [10:0] words_left;

  // The next header is gathered, DW0 first, from the cycle in which the last word of a TLP is loaded.
  wire [2:0] header_words = header[0][29] ? 3'd4 : 3'd3;
  wire header_complete = (gathered != 3'd0) & (gathered == header_words);
  wire header_free = ~sending | (word_valid & word_last);
  wire gather = header_free & ~header_complete & crossing_up & fifo_valid;

  wire take_first = ~sending & header_complete & crossing_up & (credits != 8'd0);
  wire word_done = word_valid & (lane == 2'd3);
  wire need_word = sending & ~(word_valid & word_last) & (~word_valid | word_done);
  wire in_header = header_index != header_words;
  wire header_next = need_word & in_header;
  wire take_next = need_word & ~in_header & ~padding & crossing_up & fifo_valid;
  wire pad_next = need_word & ~in_header & padding;
  assign fifo_ready = gather | take_next;

  wire credit_add = credit_q & (credits != 8'hFF);
  always @(posedge pcie_clk or negedge credit_rst_n)
    if (!credit_rst_n)
      credit_q <= 1'b0;
    else
      credit_q <= pcie_tx_credit;

  // The credit count and the header count share a gate that opens when either would move, and
  // during reset.
  wire count_clk;

  clock_gate u_count_gate (
    .clk         (pcie_clk),
    .enable      (credit_add | take_first | gather | (~sending & ~crossing_up) | ~credit_rst_n),
    .test_enable (1'b0),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk or negedge credit_rst_n)
    if (!credit_rst_n)
      credits <= 8'd0;
    else if (credit_add | take_first)
      credits <= credits + {7'd0, credit_add} - {7'd0, take_first};

  // TLP length from header DW0 (fmt in bits 30:29, length in bits 9:0)
  wire [10:0] data_words = (header[0][9:0] == 10'd0) ? 11'd1024 : {1'b0, header[0][9:0]};
  wire [10:0] packet_words = {8'd0, header_words} + (header[0][30] ? data_words : 11'd0);

  // Header write data. The crossing's head word changes with every payload word that goes out, so
  // the header words take it through an AND that is open only while a header is gathered.
  wire [31:0] gather_data = fifo_data[31:0] & {32{gather}};

  // The gathered header waits for a credit. A reset before the start drops it, because the crossing
  // no longer holds the rest of its TLP. Synthesis infers no gate behind this enable, so each
  // header word has its own, and the word loads on every edge that the gate passes. A word is used
  // only once gathered has counted it in, so it needs no reset.
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_header
      localparam [1:0] INDEX = entry;

      wire       header_write = gather & (gathered[1:0] == INDEX);
      wire       header_clk;
      reg [31:0] header_q;

      clock_gate u_header_gate (
        .clk         (pcie_clk),
        .enable      (header_write),
        .test_enable (1'b0),
        .gated_clk   (header_clk)
      );

      always @(posedge header_clk)
        header_q <= gather_data;

      assign header[entry] = header_q;
    end
  endgenerate

  always @(posedge count_clk or negedge credit_rst_n)
    if (!credit_rst_n)
      gathered <= 3'd0;
    else if (take_first | (~sending & ~crossing_up))
      gathered <= 3'd0;
    else if (gather)
      gathered <= gathered + 3'd1;

  // word sequencing, behind a gate that is open from the start of a TLP until its last word has
  // gone, and during reset
  wire sequence_clk;

  clock_gate u_sequence_gate (
    .clk         (pcie_clk),
    .enable      (take_first | sending | word_valid | ~credit_rst_n),
    .test_enable (1'b0),
    .gated_clk   (sequence_clk)
  );

  always @(posedge sequence_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      sending <= 1'b0;
      padding <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word <= 32'h0000_0000;
      lane <= 2'd0;
      words_left <= 11'd0;
      header_index <= 3'd0;
    end else begin
      if (take_first)
        sending <= 1'b1;
      else if (word_done & word_last)
        sending <= 1'b0;

      if (word_done & word_last)
        padding <= 1'b0;
      else if (sending & ~crossing_up)
        padding <= 1'b1;

      if (take_first) begin
        word_valid <= 1'b1;
        word <= header[0];
        word_last <= 1'b0;
      end else if (header_next) begin
        word_valid <= 1'b1;
        word <= header[header_index[1:0]];
        word_last <= words_left <= 11'd1;
      end else if (take_next) begin
        word_valid <= 1'b1;
        word <= fifo_data[31:0];
        word_last <= fifo_data[32];
      end else if (pad_next) begin
        word_valid <= 1'b1;
        word <= 32'h0000_0000;
        word_last <= words_left <= 11'd1;
      end else if (word_done) begin
        word_valid <= 1'b0;
      end

      if (word_valid)
        lane <= lane + 2'd1;

      if (take_first)
        words_left <= packet_words - 11'd1;
      else if ((header_next | take_next | pad_next) & (words_left != 11'd0))
        words_left <= words_left - 11'd1;

      if (take_first)
        header_index <= 3'd1;
      else if (header_next)
        header_index <= header_index + 3'd1;
    end

  // output registers
  reg [7:0] data_q;
  reg valid_q;
  reg last_q;
  always @(posedge pcie_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      data_q <= 8'h00;
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      if (word_valid)
        data_q <= word[31 - 8 * lane -: 8];
      valid_q <= word_valid;
      last_q <= word_done & word_last;
    end

  assign pcie_tx_data = data_q;
  assign pcie_tx_valid = valid_q;
  assign pcie_tx_last = last_q;

endmodule

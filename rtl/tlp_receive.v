// Inbound TLP receiver in the pcie clock domain.
// Bytes from the pad registers are gathered into words and written into a ring of 72 words, room for
// two TLPs of up to 144 bytes, and a TLP is passed to the core crossing only once it is complete. A
// credit goes back to the link controller when a TLP drains, and for every TLP that is dropped. The
// framing, the ring pointers and the credit counts are reset by credit_rst_n alone and cleared
// synchronously while pcie_up is low, so a pcie soft reset returns the credits of the TLPs it drops
// and never parses a TLP from its middle. A core soft reset empties the core half of the crossing, so
// a TLP cut while it was being passed on is dropped whole with its credit, and the TLPs behind it are
// passed on after the release.
module tlp_receive (
  input pcie_clk,
  input credit_rst_n,
  input pcie_up,
  input core_up,
  input [7:0] pcie_rx_data,
  input pcie_rx_valid,
  input pcie_rx_last,
  output pcie_rx_credit,
  output store_valid,
  input store_ready,
  output [32:0] store_data
);

  // pad registers
  reg [7:0] rx_data_q;
  reg rx_valid_q;
  reg rx_last_q;
  always @(posedge pcie_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      rx_data_q <= 8'h00;
      rx_valid_q <= 1'b0;
      rx_last_q <= 1'b0;
    end else begin
      rx_data_q <= pcie_rx_data;
      rx_valid_q <= pcie_rx_valid;
      rx_last_q <= pcie_rx_last;
    end

  // framing
  reg in_packet;
  reg packet_stored;
  reg packet_credit;
  reg [1:0] slot_full;
  reg write_slot;

  wire first_byte = rx_valid_q & ~in_packet;
  wire end_byte = rx_valid_q & rx_last_q;
  wire accept_packet = first_byte & pcie_up & ~slot_full[write_slot];
  wire storing = rx_valid_q & pcie_up & (first_byte ? accept_packet : packet_stored);
  wire drop_credit = end_byte & (first_byte ? ~pcie_up : packet_credit);
  wire stored_packet = storing & end_byte;

  always @(posedge pcie_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      in_packet <= 1'b0;
      packet_stored <= 1'b0;
      packet_credit <= 1'b0;
    end else begin
      if (rx_valid_q)
        in_packet <= ~rx_last_q;
      if (first_byte)
        packet_credit <= ~pcie_up;
      if (first_byte | ~pcie_up)
        packet_stored <= accept_packet;
    end

  // Ring pointers, slot ends and slot flags move only while a TLP is stored or drained, or while
  // pcie_up is low, so they share one gate with the ring write flag, which drops in the cycle after.
  wire drain;
  wire pointer_clk;
  reg ring_write;

  clock_gate u_pointer_gate (
    .clk         (pcie_clk),
    .enable      (storing | drain | ~pcie_up | ring_write),
    .test_enable (1'b0),
    .gated_clk   (pointer_clk)
  );

  // write position
  // The two stored TLPs follow each other in the ring and take at most 36 words each, so the ring
  // never overflows. Bytes beyond 144 in one TLP overwrite its last word; such a TLP breaks the link's
  // size limit.
  reg [6:0] write_pointer;
  reg [5:0] write_count;
  reg [1:0] write_lane;
  wire [6:0] write_next = (write_pointer == 7'd71) ? 7'd0 : write_pointer + 7'd1;
  wire word_filled = storing & (write_lane == 2'd3) & (write_count != 6'd35);

  always @(posedge pointer_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      write_pointer <= 7'd0;
      write_count <= 6'd0;
      write_lane <= 2'd0;
    end else if (~pcie_up) begin
      write_pointer <= 7'd0;
      write_count <= 6'd0;
      write_lane <= 2'd0;
    end else if (stored_packet) begin
      write_pointer <= write_next;
      write_count <= 6'd0;
      write_lane <= 2'd0;
    end else if (storing) begin
      write_lane <= write_lane + 2'd1;
      if (word_filled) begin
        write_pointer <= write_next;
        write_count <= write_count + 6'd1;
      end
    end

  // Word staging. The bytes of a word are gathered here, each lane behind its own gate under the
  // staging gate, and the whole word goes into the ring in the next cycle. The last word of a TLP
  // goes in after its end byte even when partial, and the lanes beyond the end carry stale bytes
  // into storage that no pointer covers. Lane 0 holds the first byte, in bits 31:24.
  wire [31:0] stage_word;
  wire stage_clk;

  clock_gate u_stage_gate (
    .clk         (pcie_clk),
    .enable      (storing),
    .test_enable (1'b0),
    .gated_clk   (stage_clk)
  );

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_stage_lane
      localparam [1:0] LANE = lane;

      wire      lane_clk;
      reg [7:0] byte_q;

      clock_gate u_lane_gate (
        .clk         (stage_clk),
        .enable      (write_lane == LANE),
        .test_enable (1'b0),
        .gated_clk   (lane_clk)
      );

      always @(posedge lane_clk)
        byte_q <= rx_data_q;

      assign stage_word[31 - lane*8 -: 8] = byte_q;
    end
  endgenerate

  // ring write, one cycle after the last byte of each word
  wire word_done = storing & ((write_lane == 2'd3) | end_byte);
  reg [6:0] ring_index;

  always @(posedge pointer_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      ring_write <= 1'b0;
      ring_index <= 7'd0;
    end else begin
      ring_write <= word_done;
      if (word_done)
        ring_index <= write_pointer;
    end

  // Ring data in four groups of 18 words. A group takes the staging word through an AND that is
  // open while ring_index lies in the group, so a staging change reaches the data pins of one group.
  wire [1:0] ring_group = (ring_index >= 7'd54) ? 2'd3 :
                          (ring_index >= 7'd36) ? 2'd2 :
                          (ring_index >= 7'd18) ? 2'd1 : 2'd0;
  wire [4*32-1:0] group_data;

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      localparam [1:0] GROUP = group;

      assign group_data[group*32 +: 32] = stage_word & {32{ring_group == GROUP}};
    end
  endgenerate

  // Ring store, one clock gate per word behind one gate for the ring, test enables tied off as in
  // async_fifo. The ring gate opens only for a ring write, so each word loads on every edge that its
  // gate passes. A word is read only after the ring pointers have moved past it, so it needs no
  // reset.
  wire [72*32-1:0] ring_words;
  wire ring_clk;

  clock_gate u_ring_gate (
    .clk         (pcie_clk),
    .enable      (ring_write),
    .test_enable (1'b0),
    .gated_clk   (ring_clk)
  );

  genvar word;
  generate
    for (word = 0; word < 72; word = word + 1) begin : g_word
      localparam [6:0] INDEX = word;

      wire       word_clk;
      reg [31:0] word_q;

      clock_gate u_word_gate (
        .clk         (ring_clk),
        .enable      (ring_index == INDEX),
        .test_enable (1'b0),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk)
        word_q <= group_data[(word / 18)*32 +: 32];

      assign ring_words[word*32 +: 32] = word_q;
    end
  endgenerate

  // last word of each stored TLP
  reg [6:0] slot_end [0:1];
  always @(posedge pointer_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      slot_end[0] <= 7'd0;
      slot_end[1] <= 7'd0;
    end else if (stored_packet) begin
      slot_end[write_slot] <= write_pointer;
    end

  // drain toward the core
  reg read_slot;
  reg [6:0] read_pointer;
  wire read_last = read_pointer == slot_end[read_slot];
  reg moving;
  reg discarding;
  assign store_valid = pcie_up & core_up & slot_full[read_slot] & ~discarding;
  // A TLP of one word can be read in the cycle in which its word is still in the staging register
  wire read_staged = ring_write & (read_pointer == ring_index);
  wire [31:0] read_word = read_staged ? stage_word : ring_words[read_pointer*32 +: 32];
  assign store_data = {read_last, read_word};
  assign drain = (store_valid & store_ready) | (pcie_up & discarding & slot_full[read_slot]);
  wire drained_packet = drain & read_last;

  // TLP cut by a core soft reset
  always @(posedge pcie_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      moving <= 1'b0;
      discarding <= 1'b0;
    end else if (~pcie_up) begin
      moving <= 1'b0;
      discarding <= 1'b0;
    end else begin
      if (drain)
        moving <= ~read_last;
      if (drained_packet)
        discarding <= 1'b0;
      else if (moving & ~core_up)
        discarding <= 1'b1;
    end

  always @(posedge pointer_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      read_slot <= 1'b0;
      read_pointer <= 7'd0;
    end else if (~pcie_up) begin
      read_slot <= 1'b0;
      read_pointer <= 7'd0;
    end else if (drain) begin
      read_pointer <= (read_pointer == 7'd71) ? 7'd0 : read_pointer + 7'd1;
      if (drained_packet)
        read_slot <= ~read_slot;
    end

  // slot control
  always @(posedge pointer_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      write_slot <= 1'b0;
      slot_full <= 2'b00;
    end else if (~pcie_up) begin
      write_slot <= 1'b0;
      slot_full <= 2'b00;
    end else begin
      if (stored_packet) begin
        write_slot <= ~write_slot;
        slot_full[write_slot] <= 1'b1;
      end
      if (drained_packet)
        slot_full[read_slot] <= 1'b0;
    end

  // credits
  // held counts TLPs that own a slot. While pcie_up is low the ring is cleared, so every held TLP
  // turns into an owed credit. owed starts at two, the initial credits.
  reg [1:0] held;
  reg [1:0] owed;
  reg credit_q;
  wire send_credit = pcie_up & (owed != 2'd0) & ~credit_q;
  wire [1:0] returned = {1'b0, drained_packet} + {1'b0, drop_credit} + (pcie_up ? 2'd0 : held);

  always @(posedge pcie_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      held <= 2'd0;
      owed <= 2'd2;
      credit_q <= 1'b0;
    end else begin
      if (~pcie_up)
        held <= 2'd0;
      else if (accept_packet | drained_packet)
        held <= held + {1'b0, accept_packet} - {1'b0, drained_packet};
      if (send_credit | (returned != 2'd0))
        owed <= owed + returned - {1'b0, send_credit};
      if (send_credit | credit_q)
        credit_q <= send_credit;
    end

  assign pcie_rx_credit = credit_q;

endmodule

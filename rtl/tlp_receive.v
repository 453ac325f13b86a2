// Inbound TLP receiver in the pcie clock domain.
// Bytes from the pad registers are written straight into one of four slots of 36 words, and a slot
// is passed to the core crossing only once its TLP is complete. A credit goes back to the link
// controller when a slot drains, and for every TLP that is dropped. The framing, the slot control and
// the credit counts are reset by credit_rst_n alone and cleared synchronously while pcie_up is low, so
// a pcie soft reset returns the credits of the TLPs it drops and never parses a TLP from its middle.
module tlp_receive (
  input pcie_clk,
  input credit_rst_n,
  input pcie_rst_n,
  input pcie_up,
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
  reg [3:0] slot_full;
  reg [1:0] write_slot;
  reg [5:0] write_index;
  reg [1:0] write_lane;

  wire first_byte = rx_valid_q & ~in_packet;
  wire end_byte = rx_valid_q & rx_last_q;
  wire accept_packet = first_byte & pcie_up & ~slot_full[write_slot];
  wire storing = rx_valid_q & pcie_up & (first_byte ? accept_packet : packet_stored);
  wire drop_credit = end_byte & (first_byte ? ~pcie_up : packet_credit);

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

  // slot store
  reg [31:0] store_word [0:3][0:35];
  integer slot;
  integer word;
  always @(posedge pcie_clk or negedge pcie_rst_n)
    if (!pcie_rst_n) begin
      for (slot = 0; slot < 4; slot = slot + 1)
        for (word = 0; word < 36; word = word + 1)
          store_word[slot][word] <= 32'h0000_0000;
    end else if (storing) begin
      store_word[write_slot][write_index][31 - 8 * write_lane -: 8] <= rx_data_q;
    end

  // write position
  // Bytes beyond 144 in one TLP overwrite its last word; such a TLP breaks the link's size limit.
  reg [5:0] slot_last [0:3];
  always @(posedge pcie_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      write_slot <= 2'd0;
      write_index <= 6'd0;
      write_lane <= 2'd0;
    end else if (~pcie_up) begin
      write_slot <= 2'd0;
      write_index <= 6'd0;
      write_lane <= 2'd0;
    end else if (storing & end_byte) begin
      write_slot <= write_slot + 2'd1;
      write_index <= 6'd0;
      write_lane <= 2'd0;
    end else if (storing) begin
      write_lane <= write_lane + 2'd1;
      if ((write_lane == 2'd3) & (write_index != 6'd35))
        write_index <= write_index + 6'd1;
    end

  always @(posedge pcie_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      for (slot = 0; slot < 4; slot = slot + 1)
        slot_last[slot] <= 6'd0;
    end else if (storing & end_byte) begin
      slot_last[write_slot] <= write_index;
    end

  // drain toward the core
  reg [1:0] read_slot;
  reg [5:0] read_index;
  wire read_last = read_index == slot_last[read_slot];
  assign store_valid = pcie_up & slot_full[read_slot];
  assign store_data = {read_last, store_word[read_slot][read_index]};
  wire drain = store_valid & store_ready;
  wire drained_packet = drain & read_last;

  always @(posedge pcie_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      read_slot <= 2'd0;
      read_index <= 6'd0;
    end else if (~pcie_up) begin
      read_slot <= 2'd0;
      read_index <= 6'd0;
    end else if (drained_packet) begin
      read_slot <= read_slot + 2'd1;
      read_index <= 6'd0;
    end else if (drain) begin
      read_index <= read_index + 6'd1;
    end

  integer full_slot;
  always @(posedge pcie_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      slot_full <= 4'b0000;
    end else if (~pcie_up) begin
      slot_full <= 4'b0000;
    end else if ((storing & end_byte) | drained_packet) begin
      for (full_slot = 0; full_slot < 4; full_slot = full_slot + 1) begin
        if (storing & end_byte & (write_slot == full_slot[1:0]))
          slot_full[full_slot] <= 1'b1;
        if (drained_packet & (read_slot == full_slot[1:0]))
          slot_full[full_slot] <= 1'b0;
      end
    end

  // credits
  // held counts TLPs that own a slot. While pcie_up is low the store is cleared, so every held TLP
  // turns into an owed credit. owed starts at four, the initial credits.
  reg [2:0] held;
  reg [2:0] owed;
  reg credit_q;
  wire send_credit = pcie_up & (owed != 3'd0) & ~credit_q;
  wire [2:0] returned = {2'b00, drained_packet} + {2'b00, drop_credit} + (pcie_up ? 3'd0 : held);

  always @(posedge pcie_clk or negedge credit_rst_n)
    if (!credit_rst_n) begin
      held <= 3'd0;
      owed <= 3'd4;
      credit_q <= 1'b0;
    end else begin
      if (~pcie_up)
        held <= 3'd0;
      else if (accept_packet | drained_packet)
        held <= held + {2'b00, accept_packet} - {2'b00, drained_packet};
      if (send_credit | (returned != 3'd0))
        owed <= owed + returned - {2'b00, send_credit};
      if (send_credit | credit_q)
        credit_q <= send_credit;
    end

  assign pcie_rx_credit = credit_q;

endmodule

// Crossbar from ports U, R and W onto the eight page banks.
// Each bank grants one request per cycle, round robin from the port after the one it served last.
// The granted access is registered in the bank's own address, data and enable registers, which sit at
// the macro pins, and read data is registered straight from the macro and returned to the port three
// cycles after the request was accepted.
module xbar (
  input clk,
  input clock_enable,
  output busy,
  input rst_n,
  input u_request,
  output u_grant,
  input u_write,
  input [11:0] u_address,
  input [63:0] u_write_data,
  input [7:0] u_byte_enable,
  output u_read_valid,
  output [63:0] u_read_data,
  input r_request,
  output r_grant,
  input r_write,
  input [11:0] r_address,
  input [63:0] r_write_data,
  input [7:0] r_byte_enable,
  output r_read_valid,
  output [63:0] r_read_data,
  input w_request,
  output w_grant,
  input w_write,
  input [11:0] w_address,
  input [63:0] w_write_data,
  input [7:0] w_byte_enable,
  output w_read_valid,
  output [63:0] w_read_data,
  output [7:0] bank_chip_enable,
  output [7:0] bank_write_enable,
  output [71:0] bank_address,
  output [511:0] bank_write_data,
  output [63:0] bank_byte_enable,
  input [511:0] bank_read_data
);

  reg alive;
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      alive <= 1'b0;
    else if (~alive)
      alive <= 1'b1;
  wire enabled = alive & clock_enable;

  // per-bank round robin; last[k] is the port served last (0 U, 1 R, 2 W)
  reg [1:0] last [0:7];
  reg [2:0] bank_grant [0:7];
  reg [2:0] bank_requests;
  integer bank;
  always @(*) begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      bank_requests = {w_request & (w_address[11:9] == bank[2:0]),
                       r_request & (r_address[11:9] == bank[2:0]),
                       u_request & (u_address[11:9] == bank[2:0])};
      case (last[bank])
        2'd0: bank_grant[bank] = bank_requests[1] ? 3'b010 : bank_requests[2] ? 3'b100 : bank_requests[0] ? 3'b001 : 3'b000;
        2'd1: bank_grant[bank] = bank_requests[2] ? 3'b100 : bank_requests[0] ? 3'b001 : bank_requests[1] ? 3'b010 : 3'b000;
        default: bank_grant[bank] = bank_requests[0] ? 3'b001 : bank_requests[1] ? 3'b010 : bank_requests[2] ? 3'b100 : 3'b000;
      endcase
      if (!enabled)
        bank_grant[bank] = 3'b000;
    end
  end

  assign u_grant = bank_grant[u_address[11:9]][0];
  assign r_grant = bank_grant[r_address[11:9]][1];
  assign w_grant = bank_grant[w_address[11:9]][2];

  // bank-side registers
  reg [7:0] chip_enable_q;
  reg [7:0] write_enable_q;
  reg [8:0] address_q [0:7];
  reg [63:0] write_data_q [0:7];
  reg [7:0] byte_enable_q [0:7];
  reg [7:0] read_done_q;
  reg [63:0] read_data_q [0:7];

  integer slice;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (slice = 0; slice < 8; slice = slice + 1) begin
        last[slice] <= 2'd2;
        chip_enable_q[slice] <= 1'b0;
        write_enable_q[slice] <= 1'b0;
        address_q[slice] <= 9'h000;
        write_data_q[slice] <= 64'h0;
        byte_enable_q[slice] <= 8'h00;
        read_done_q[slice] <= 1'b0;
      end
    end else begin
      for (slice = 0; slice < 8; slice = slice + 1) begin
        if ((bank_grant[slice] != 3'b000) | chip_enable_q[slice])
          chip_enable_q[slice] <= bank_grant[slice] != 3'b000;
        if ((chip_enable_q[slice] & ~write_enable_q[slice]) | read_done_q[slice])
          read_done_q[slice] <= chip_enable_q[slice] & ~write_enable_q[slice];
        if (bank_grant[slice][0]) begin
          last[slice] <= 2'd0;
          write_enable_q[slice] <= u_write;
          address_q[slice] <= u_address[8:0];
        end else if (bank_grant[slice][1]) begin
          last[slice] <= 2'd1;
          write_enable_q[slice] <= r_write;
          address_q[slice] <= r_address[8:0];
        end else if (bank_grant[slice][2]) begin
          last[slice] <= 2'd2;
          write_enable_q[slice] <= w_write;
          address_q[slice] <= w_address[8:0];
        end
        if (bank_grant[slice][0] & u_write) begin
          write_data_q[slice] <= u_write_data;
          byte_enable_q[slice] <= u_byte_enable;
        end else if (bank_grant[slice][1] & r_write) begin
          write_data_q[slice] <= r_write_data;
          byte_enable_q[slice] <= r_byte_enable;
        end else if (bank_grant[slice][2] & w_write) begin
          write_data_q[slice] <= w_write_data;
          byte_enable_q[slice] <= w_byte_enable;
        end
      end
    end

  // read data registers, loaded only in the cycle after the macro read
  integer column;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (column = 0; column < 8; column = column + 1)
        read_data_q[column] <= 64'h0;
    end else begin
      for (column = 0; column < 8; column = column + 1)
        if (read_done_q[column])
          read_data_q[column] <= bank_read_data[64 * column +: 64];
    end

  genvar pin;
  generate
    for (pin = 0; pin < 8; pin = pin + 1) begin : bank_pins
      assign bank_address[9 * pin +: 9] = address_q[pin];
      assign bank_write_data[64 * pin +: 64] = write_data_q[pin];
      assign bank_byte_enable[8 * pin +: 8] = byte_enable_q[pin];
    end
  endgenerate
  assign bank_chip_enable = chip_enable_q;
  assign bank_write_enable = write_enable_q;

  // read return pipelines, one per port
  reg [2:0] u_read_stage;
  reg [2:0] r_read_stage;
  reg [2:0] w_read_stage;
  reg [2:0] u_bank_stage [0:2];
  reg [2:0] r_bank_stage [0:2];
  reg [2:0] w_bank_stage [0:2];
  wire u_read_accept = u_grant & ~u_write;
  wire r_read_accept = r_grant & ~r_write;
  wire w_read_accept = w_grant & ~w_write;

  integer stage;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      u_read_stage <= 3'b000;
      r_read_stage <= 3'b000;
      w_read_stage <= 3'b000;
      for (stage = 0; stage < 3; stage = stage + 1) begin
        u_bank_stage[stage] <= 3'd0;
        r_bank_stage[stage] <= 3'd0;
        w_bank_stage[stage] <= 3'd0;
      end
    end else begin
      u_read_stage <= {u_read_stage[1:0], u_read_accept};
      r_read_stage <= {r_read_stage[1:0], r_read_accept};
      w_read_stage <= {w_read_stage[1:0], w_read_accept};
      if (u_read_accept)
        u_bank_stage[0] <= u_address[11:9];
      if (r_read_accept)
        r_bank_stage[0] <= r_address[11:9];
      if (w_read_accept)
        w_bank_stage[0] <= w_address[11:9];
      for (stage = 1; stage < 3; stage = stage + 1) begin
        if (u_read_stage[stage - 1])
          u_bank_stage[stage] <= u_bank_stage[stage - 1];
        if (r_read_stage[stage - 1])
          r_bank_stage[stage] <= r_bank_stage[stage - 1];
        if (w_read_stage[stage - 1])
          w_bank_stage[stage] <= w_bank_stage[stage - 1];
      end
    end

  assign u_read_valid = u_read_stage[2];
  assign r_read_valid = r_read_stage[2];
  assign w_read_valid = w_read_stage[2];
  assign u_read_data = read_data_q[u_bank_stage[2]];
  assign r_read_data = read_data_q[r_bank_stage[2]];
  assign w_read_data = read_data_q[w_bank_stage[2]];

  assign busy = (chip_enable_q != 8'h00) | (read_done_q != 8'h00) |
                (u_read_stage != 3'b000) | (r_read_stage != 3'b000) | (w_read_stage != 3'b000);

endmodule

// Four-word landing buffer between the USB read data register and a crossing FIFO
module usb_receive_buffer #(
  parameter WIDTH = 32
) (
  input              clk,
  input              rst_n,
  input              write_valid,
  input  [WIDTH-1:0] write_data,
  output             read_valid,
  input              read_ready,
  output [WIDTH-1:0] read_data,
  output [2:0]       count
);

  reg  [1:0]   write_pointer_q;
  reg  [1:0]   read_pointer_q;
  reg  [2:0]   count_q;
  wire [4*WIDTH-1:0] slot_words;
  wire         read_fire;

  // The writer never exceeds the four slots, since it counts its words in flight
  assign read_fire  = read_valid & read_ready;
  assign read_valid = count_q != 3'd0;
  assign read_data  = slot_words[read_pointer_q*WIDTH +: WIDTH];
  assign count      = count_q;

  // The pad register behind write_data changes whenever the bus does, so the slots take it through
  // an AND that is open only in write cycles, and their data pins stay still otherwise.
  wire [WIDTH-1:0] slot_data = write_data & {WIDTH{write_valid}};

  // Slots, one clock gate each, test enable tied off as in async_fifo. The gate opens only in the
  // slot's write cycle, so the slot loads on every edge it passes. A slot is read only while the
  // count says it holds a word, so it needs no reset.
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      localparam [1:0] INDEX = slot;

      wire       slot_write = write_valid & (write_pointer_q == INDEX);
      wire       slot_clk;
      reg [WIDTH-1:0] word_q;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (1'b0),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        word_q <= slot_data;
      end

      assign slot_words[slot*WIDTH +: WIDTH] = word_q;
    end
  endgenerate

  // pointers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
    end else if (write_valid) begin
      write_pointer_q <= write_pointer_q + 2'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= 2'd0;
    end else if (read_fire) begin
      read_pointer_q <= read_pointer_q + 2'd1;
    end
  end

  // fill level
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 3'd0;
    end else if (write_valid != read_fire) begin
      count_q <= write_valid ? count_q + 3'd1 : count_q - 3'd1;
    end
  end

endmodule

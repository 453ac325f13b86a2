// In-order status queue of the UAS unit, with removal of one entry from any position.
// Each slot holds a tag-entry index. Removal takes two steps: a match against
// every slot is registered first, and the slots from the match upward shift down one place in the
// next cycle. The owner holds the head pop during both steps.

module uas_status_queue #(
  parameter DEPTH = 32,
  parameter ENTRY_BITS = 5
) (
  input                   clk,
  input                   rst_n,

  input                   push_valid,
  input  [ENTRY_BITS-1:0] push_entry,

  output                  head_valid,
  output [ENTRY_BITS-1:0] head_entry,
  input                   pop,

  input                   match_valid,
  input  [ENTRY_BITS-1:0] match_entry,
  input                   remove
);

  reg [DEPTH-1:0]      slot_valid;
  reg [ENTRY_BITS-1:0] slot_data [0:DEPTH-1];
  reg [DEPTH-1:0] match_vector;

  // removal match
  reg [DEPTH-1:0] match_now;
  integer i;
  integer j;

  always @* begin
    for (j = 0; j < DEPTH; j = j + 1) begin
      match_now[j] = slot_valid[j] & (slot_data[j] == match_entry);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_vector <= {DEPTH{1'b0}};
    end else if (match_valid | remove) begin
      match_vector <= match_valid ? match_now : {DEPTH{1'b0}};
    end
  end

  // shift down from the removed slot
  reg [DEPTH-1:0] shift;
  reg [DEPTH-1:0] shifted_valid;
  reg [DEPTH-1:0] push_here;

  always @* begin
    shift[0] = pop | (remove & match_vector[0]);
    for (i = 1; i < DEPTH; i = i + 1) begin
      shift[i] = shift[i-1] | (remove & match_vector[i]);
    end

    for (i = 0; i < DEPTH - 1; i = i + 1) begin
      shifted_valid[i] = shift[i] ? slot_valid[i+1] : slot_valid[i];
    end
    shifted_valid[DEPTH-1] = ~shift[DEPTH-1] & slot_valid[DEPTH-1];

    // push into the first free slot after the shift
    push_here[0] = push_valid & ~shifted_valid[0];
    for (i = 1; i < DEPTH; i = i + 1) begin
      push_here[i] = push_valid & ~shifted_valid[i] & shifted_valid[i-1];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= {DEPTH{1'b0}};
    end else if (push_valid | (|shift)) begin
      slot_valid <= shifted_valid | push_here;
    end
  end

  genvar g;
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : slot
      wire [ENTRY_BITS-1:0] next_up;

      if (g == DEPTH - 1) begin : top
        assign next_up = {ENTRY_BITS{1'b0}};
      end else begin : inner
        assign next_up = slot_data[g+1];
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_data[g] <= {ENTRY_BITS{1'b0}};
        end else if (push_here[g]) begin
          slot_data[g] <= push_entry;
        end else if (shift[g]) begin
          slot_data[g] <= next_up;
        end
      end
    end
  endgenerate

  assign head_valid = slot_valid[0];
  assign head_entry = slot_data[0];

  // The queue is sized so that it never fills, and a removal never meets a pop.
  always @(posedge clk) begin
    if (rst_n && push_valid) begin
      assert (~slot_valid[DEPTH-1] | shift[DEPTH-1]);
    end
    if (rst_n && pop) begin
      assert (~remove & slot_valid[0]);
    end
  end

endmodule

// Correlator: takes the CID and status from the second word of every I/O completion entry as
// tlp_unit writes it, finds the sub-command's pages in the builder's page table, and one cycle
// later decides from the other issued pages and the builder's query answers whether this was the
// command's last sub-command. It then sends one completion event to the builder, raises done three
// cycles after the CQ write, and rings the CQ head doorbell with at most one request pending, while
// abort and reset retirements from the builder take the done port when no completion needs it.

module correlator #(
  parameter TAG_ENTRIES = 32
) (
  input clk,
  input clock_enable,
  input rst_n,
  output busy,

  input pcie_resetting,

  // completion-queue writes of tlp_unit
  input cq_entry_valid,
  output cq_entry_ready,
  input [5:0] cq_entry_address,
  input [63:0] cq_entry_data,
  input [7:0] cq_entry_byte_enable,

  output reg cq_doorbell_request,
  input cq_doorbell_grant,
  output reg [15:0] cq_doorbell_value,

  // command ends to uas_unit
  output reg done_valid,
  input done_ready,
  output reg [$clog2(TAG_ENTRIES)-1:0] done_entry,
  output reg [1:0] done_kind,
  output reg [3:0] done_age,

  // builder page table
  input [7:0] page_write_allowed,
  input [7:0] page_read_allowed,
  input [39:0] page_slot_table,
  input [8*$clog2(TAG_ENTRIES)-1:0] page_owner_table,

  // builder query, completion event and retirements
  output [$clog2(TAG_ENTRIES)-1:0] query_entry,
  input query_more,
  input query_failed,
  input query_quiet,

  output completion_pending,
  output completion_valid,
  output [$clog2(TAG_ENTRIES)-1:0] completion_entry,
  output [7:0] completion_pages,
  output completion_error,

  input retire_valid,
  output retire_ready,
  input [$clog2(TAG_ENTRIES)-1:0] retire_entry,
  input [1:0] retire_kind,

  output done_taken,
  output [$clog2(TAG_ENTRIES)-1:0] done_taken_entry
);

  localparam ENTRY_BITS = $clog2(TAG_ENTRIES);

  integer p;

  wire [7:0] page_issued = page_write_allowed | page_read_allowed;

  // stage 1: second word of an I/O completion entry
  reg first_valid;
  reg first_known;
  reg [4:0] first_slot;
  reg first_error;
  reg [4:0] first_head;
  reg [3:0] first_age;

  // stage 2: pages of the sub-command
  reg second_valid;
  reg [7:0] second_pages;
  reg [ENTRY_BITS-1:0] second_entry;
  reg second_error;
  reg [4:0] second_head;
  reg [3:0] second_age;

  reg doorbell_pending;
  reg [4:0] doorbell_pending_value;

  // The pipeline holds while a done waits at the port. done_ready is high in every cycle by
  // contract, so this costs nothing and keeps every completion if it is not.
  wire stall = done_valid & ~done_ready;

  assign cq_entry_ready = clock_enable & ~stall;
  wire cq_fire = cq_entry_valid & cq_entry_ready;

  wire cq_second_word = cq_entry_address[0] & (cq_entry_address[5:1] < 5'd28) & (&cq_entry_byte_enable[7:4]);
  wire [15:0] cq_cid = cq_entry_data[47:32];
  wire cq_error = |cq_entry_data[63:49];
  wire [4:0] cq_index = cq_entry_address[5:1];

  // slot lookup in the page table
  reg [7:0] lookup_pages;
  reg [ENTRY_BITS-1:0] lookup_entry;
  always @* begin
    lookup_entry = {ENTRY_BITS{1'b0}};
    for (p = 0; p < 8; p = p + 1) begin
      lookup_pages[p] = first_known & page_issued[p] & (page_slot_table[5*p +: 5] == first_slot);
      if (lookup_pages[p]) begin
        lookup_entry = lookup_entry | page_owner_table[ENTRY_BITS*p +: ENTRY_BITS];
      end
    end
  end

  // other issued sub-commands of the same entry
  reg second_other;
  always @* begin
    second_other = 1'b0;
    for (p = 0; p < 8; p = p + 1) begin
      if (page_issued[p] && !second_pages[p] && page_owner_table[ENTRY_BITS*p +: ENTRY_BITS] == second_entry) begin
        second_other = 1'b1;
      end
    end
  end

  wire second_hit = second_valid & (|second_pages);
  wire second_failed = second_error | query_failed;
  wire second_last = ~second_other & (second_failed | ~query_more);
  wire second_done = second_hit & second_last & ~query_quiet & ~stall;

  assign query_entry = second_entry;
  assign completion_pending = second_valid;
  assign completion_valid = second_hit & ~stall & ~pcie_resetting;
  assign completion_entry = second_entry;
  assign completion_pages = second_pages;
  assign completion_error = second_error;

  assign retire_ready = ~stall & ~second_done;
  wire retire_fire = retire_valid & retire_ready;

  assign done_taken = done_valid & done_ready;
  assign done_taken_entry = done_entry;

  // pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_known <= 1'b0;
      first_slot <= 5'd0;
      first_error <= 1'b0;
      first_head <= 5'd0;
      first_age <= 4'd0;
      second_valid <= 1'b0;
      second_pages <= 8'd0;
      second_entry <= {ENTRY_BITS{1'b0}};
      second_error <= 1'b0;
      second_head <= 5'd0;
      second_age <= 4'd0;
    end else if (pcie_resetting) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (stall) begin
      if (first_valid && first_age != 4'hf) begin
        first_age <= first_age + 4'd1;
      end
      if (second_valid && second_age != 4'hf) begin
        second_age <= second_age + 4'd1;
      end
    end else begin
      first_valid <= cq_fire & cq_second_word;
      if (cq_fire && cq_second_word) begin
        first_known <= cq_cid < 16'd28;
        first_slot <= cq_cid[4:0];
        first_error <= cq_error;
        first_head <= (cq_index == 5'd27) ? 5'd0 : cq_index + 5'd1;
        first_age <= 4'd1;
      end

      second_valid <= first_valid;
      if (first_valid) begin
        second_pages <= lookup_pages;
        second_entry <= lookup_entry;
        second_error <= first_error;
        second_head <= first_head;
        second_age <= first_age + 4'd1;
      end
    end
  end

  // done port: completions first, then retirements
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_entry <= {ENTRY_BITS{1'b0}};
      done_kind <= 2'd0;
      done_age <= 4'd0;
    end else if (second_done && !pcie_resetting) begin
      done_valid <= 1'b1;
      done_entry <= second_entry;
      done_kind <= second_failed ? 2'd1 : 2'd0;
      done_age <= second_age + 4'd1;
    end else if (retire_fire) begin
      done_valid <= 1'b1;
      done_entry <= retire_entry;
      done_kind <= retire_kind;
      done_age <= 4'd0;
    end else if (done_taken) begin
      done_valid <= 1'b0;
    end else if (done_valid && done_age != 4'hf) begin
      done_age <= done_age + 4'd1;
    end
  end

  // CQ head doorbell, at most one request pending and the newest head kept beside it
  wire doorbell_update = second_valid & ~stall & ~pcie_resetting;
  wire doorbell_free = ~cq_doorbell_request | cq_doorbell_grant;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_doorbell_request <= 1'b0;
      cq_doorbell_value <= 16'd0;
      doorbell_pending <= 1'b0;
      doorbell_pending_value <= 5'd0;
    end else if (pcie_resetting) begin
      cq_doorbell_request <= 1'b0;
      doorbell_pending <= 1'b0;
    end else if (doorbell_free) begin
      if (doorbell_update) begin
        cq_doorbell_request <= 1'b1;
        cq_doorbell_value <= {11'd0, second_head};
        doorbell_pending <= 1'b0;
      end else if (doorbell_pending) begin
        cq_doorbell_request <= 1'b1;
        cq_doorbell_value <= {11'd0, doorbell_pending_value};
        doorbell_pending <= 1'b0;
      end else begin
        cq_doorbell_request <= 1'b0;
      end
    end else if (doorbell_update) begin
      doorbell_pending <= 1'b1;
      doorbell_pending_value <= second_head;
    end
  end

  assign busy = first_valid | second_valid | done_valid | cq_doorbell_request | doorbell_pending;

endmodule

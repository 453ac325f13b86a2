// Command contexts of the UAS unit and the one-cycle tag lookup.
// A lookup compares the tag with every live entry, picks the match and reads its context in the
// request cycle, and the answer is registered, so it is seen in the next cycle. An aborted entry
// leaves the compare at once but stays allocated until it is released. A failed entry stays in the
// compare until its status is taken, so that an ABORT TASK still finds it.

module tag_table #(
  parameter TAG_ENTRIES = 32,
  localparam ENTRY_BITS = (TAG_ENTRIES > 32) ? 6 : (TAG_ENTRIES > 16) ? 5 : 4
) (
  input                        clk,
  input                        rst_n,

  input                        lookup_valid,
  input      [15:0]            lookup_tag,
  output reg                   answer_valid,
  output reg                   answer_hit,
  output reg [ENTRY_BITS-1:0]  answer_entry,
  output reg                   answer_issued,
  output reg                   answer_free_found,
  output reg [ENTRY_BITS-1:0]  answer_free_entry,

  input                        allocate_valid,
  input      [ENTRY_BITS-1:0]  allocate_entry,
  input      [15:0]            allocate_tag,
  input                        allocate_read,
  input      [2:0]             allocate_code,

  input                        issued_valid,
  input      [ENTRY_BITS-1:0]  issued_entry,

  input                        code_valid,
  input      [ENTRY_BITS-1:0]  code_entry,
  input      [2:0]             code_value,

  input                        abort_mark_valid,
  input      [ENTRY_BITS-1:0]  abort_mark_entry,

  input                        cut_valid,
  input      [ENTRY_BITS-1:0]  cut_entry,
  input      [2:0]             cut_code,

  input                        ended_valid,
  input      [ENTRY_BITS-1:0]  ended_entry,

  input      [TAG_ENTRIES-1:0] release_mask,

  input      [ENTRY_BITS-1:0]  head_entry,
  output     [15:0]            head_tag,
  output     [2:0]             head_code,
  output                       head_read,
  output                       head_waits_for_data,

  input      [ENTRY_BITS-1:0]  ready_entry,
  output     [15:0]            ready_tag,

  output     [TAG_ENTRIES-1:0] entry_valid_mask,
  output     [TAG_ENTRIES-1:0] entry_aborted_mask
);

  reg [TAG_ENTRIES-1:0] entry_valid;
  reg [TAG_ENTRIES-1:0] entry_live;
  reg [TAG_ENTRIES-1:0] entry_issued;
  reg [TAG_ENTRIES-1:0] entry_read;
  reg [TAG_ENTRIES-1:0] entry_aborted;
  reg [TAG_ENTRIES-1:0] entry_ended;
  reg [15:0]            entry_tag [0:TAG_ENTRIES-1];
  reg [2:0]             entry_code [0:TAG_ENTRIES-1];

  // tag compare
  wire [TAG_ENTRIES-1:0] match;

  genvar g;
  generate
    for (g = 0; g < TAG_ENTRIES; g = g + 1) begin : compare
      assign match[g] = entry_live[g] & (entry_tag[g] == lookup_tag);
    end
  endgenerate

  // pick and context read
  reg [ENTRY_BITS-1:0] match_entry;
  reg                  match_issued;
  reg                  free_found;
  reg [ENTRY_BITS-1:0] free_entry;
  integer i;
  integer j;

  always @* begin
    match_entry = {ENTRY_BITS{1'b0}};
    match_issued = 1'b0;
    for (i = 0; i < TAG_ENTRIES; i = i + 1) begin
      match_entry = match_entry | ({ENTRY_BITS{match[i]}} & i[ENTRY_BITS-1:0]);
      match_issued = match_issued | (match[i] & entry_issued[i]);
    end
  end

  // lowest free entry
  always @* begin
    free_found = 1'b0;
    free_entry = {ENTRY_BITS{1'b0}};
    for (j = TAG_ENTRIES - 1; j >= 0; j = j - 1) begin
      if (!entry_valid[j]) begin
        free_found = 1'b1;
        free_entry = j[ENTRY_BITS-1:0];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= lookup_valid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_hit <= 1'b0;
      answer_entry <= {ENTRY_BITS{1'b0}};
      answer_issued <= 1'b0;
      answer_free_found <= 1'b0;
      answer_free_entry <= {ENTRY_BITS{1'b0}};
    end else if (lookup_valid) begin
      answer_hit <= |match;
      answer_entry <= match_entry;
      answer_issued <= match_issued;
      answer_free_found <= free_found;
      answer_free_entry <= free_entry;
    end
  end

  // entry state
  generate
    for (g = 0; g < TAG_ENTRIES; g = g + 1) begin : entry
      wire allocate_here = allocate_valid & (allocate_entry == g);
      wire issued_here = issued_valid & (issued_entry == g);
      wire code_here = code_valid & (code_entry == g);
      wire abort_here = abort_mark_valid & (abort_mark_entry == g);
      wire cut_here = cut_valid & (cut_entry == g);
      wire ended_here = ended_valid & (ended_entry == g);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid[g] <= 1'b0;
          entry_live[g] <= 1'b0;
          entry_issued[g] <= 1'b0;
          entry_aborted[g] <= 1'b0;
          entry_ended[g] <= 1'b0;
        end else if (allocate_here) begin
          entry_valid[g] <= 1'b1;
          entry_live[g] <= 1'b1;
          entry_issued[g] <= 1'b0;
          entry_aborted[g] <= 1'b0;
          entry_ended[g] <= 1'b0;
        end else if (release_mask[g]) begin
          entry_valid[g] <= 1'b0;
          entry_live[g] <= 1'b0;
          entry_issued[g] <= 1'b0;
          entry_aborted[g] <= 1'b0;
          entry_ended[g] <= 1'b0;
        end else begin
          if (issued_here) begin
            entry_issued[g] <= 1'b1;
          end
          if (abort_here) begin
            entry_aborted[g] <= 1'b1;
          end
          if (abort_here) begin
            entry_live[g] <= 1'b0;
          end
          if (ended_here) begin
            entry_ended[g] <= 1'b1;
          end
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_tag[g] <= 16'h0000;
          entry_read[g] <= 1'b0;
        end else if (allocate_here) begin
          entry_tag[g] <= allocate_tag;
          entry_read[g] <= allocate_read;
        end
      end

      // A usb reset's cut code stays against the command's later done.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_code[g] <= 3'd0;
        end else if (allocate_here) begin
          entry_code[g] <= allocate_code;
        end else if (cut_here) begin
          entry_code[g] <= cut_code;
        end else if (code_here & (entry_code[g] != cut_code)) begin
          entry_code[g] <= code_value;
        end
      end
    end
  endgenerate

  // read ports
  assign head_tag = entry_tag[head_entry];
  assign head_code = entry_code[head_entry];
  assign head_read = entry_read[head_entry];

  // A GOOD READ keeps its sense IU until its own data-in phase has ended.
  assign head_waits_for_data = entry_read[head_entry] & entry_issued[head_entry]
                             & (entry_code[head_entry] == 3'd0) & ~entry_ended[head_entry];

  assign ready_tag = entry_tag[ready_entry];

  assign entry_valid_mask = entry_valid;
  assign entry_aborted_mask = entry_aborted;

  // requested tag, kept for the answer check
  reg [15:0] answer_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_tag <= 16'h0000;
    end else if (lookup_valid) begin
      answer_tag <= lookup_tag;
    end
  end

  always @(posedge clk) begin
    if (rst_n && (|match)) begin
      assert ((match & (match - 1'b1)) == {TAG_ENTRIES{1'b0}});
    end
  end

  always @(posedge clk) begin
    if (rst_n && answer_valid && answer_hit) begin
      assert (entry_tag[answer_entry] == answer_tag);
    end
  end

endmodule

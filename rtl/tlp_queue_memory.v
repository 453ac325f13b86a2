// Arbiter for the SQ, PRP and CQ memories and their read data registers.
// Each memory takes one access per cycle, with the TLP executor first, then the command builder,
// then the MEM registers. Every CQ write is passed on cq_entry in the cycle it reaches the memory, and
// a write presented there keeps the CQ until it is taken. Read data returns two cycles after the grant.
module tlp_queue_memory (
  input clk,
  input rst_n,
  input clock_enable,
  input exec_request,
  output exec_grant,
  input exec_write,
  input [1:0] exec_target,
  input [7:0] exec_address,
  input [63:0] exec_write_data,
  input [7:0] exec_byte_enable,
  output exec_read_valid,
  output [63:0] exec_read_data,
  input builder_sq_request,
  output builder_sq_grant,
  input [7:0] builder_sq_address,
  input [63:0] builder_sq_data,
  input builder_prp_request,
  output builder_prp_grant,
  input [7:0] builder_prp_address,
  input [63:0] builder_prp_data,
  input memory_request,
  output memory_grant,
  input memory_write,
  input [15:0] memory_offset,
  input [63:0] memory_write_data,
  output memory_read_valid,
  output [63:0] memory_read_data,
  output cq_entry_valid,
  input cq_entry_ready,
  output [5:0] cq_entry_address,
  output [63:0] cq_entry_data,
  output [7:0] cq_entry_byte_enable,
  output sq_chip_enable,
  output sq_write_enable,
  output [7:0] sq_address,
  output [63:0] sq_write_data,
  input [63:0] sq_read_data,
  output prp_chip_enable,
  output prp_write_enable,
  output [7:0] prp_address,
  output [63:0] prp_write_data,
  input [63:0] prp_read_data,
  output cq_chip_enable,
  output cq_write_enable,
  output [5:0] cq_address,
  output [63:0] cq_write_data,
  output [7:0] cq_byte_enable,
  input [63:0] cq_read_data,
  output active
);

  localparam TARGET_SUBMISSION = 2'd0;
  localparam TARGET_PRP = 2'd1;
  localparam TARGET_COMPLETION = 2'd2;

  // no grant before the first edge after reset
  reg alive;
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      alive <= 1'b0;
    else if (~alive)
      alive <= 1'b1;
  wire enabled = alive & clock_enable;

  // MEM register offset
  wire memory_page;
  wire memory_submission;
  wire memory_prp;
  wire memory_completion;
  wire [11:0] memory_index;
  tlp_window_map u_memory_map (
    .offset(memory_offset[15:3]),
    .page(memory_page),
    .submission(memory_submission),
    .prp(memory_prp),
    .completion(memory_completion),
    .index(memory_index)
  );
  wire memory_unmapped = memory_page | ~(memory_submission | memory_prp | memory_completion);

  // SQ memory
  wire exec_sq = exec_request & (exec_target == TARGET_SUBMISSION);
  wire builder_sq = ~exec_sq & builder_sq_request;
  wire memory_sq = ~exec_sq & ~builder_sq_request & memory_request & memory_submission;
  wire sq_access = enabled & (exec_sq | builder_sq_request | (memory_request & memory_submission));

  assign sq_chip_enable = sq_access;
  assign sq_write_enable = exec_sq ? exec_write : builder_sq_request | memory_write;
  assign sq_address = exec_sq ? exec_address : builder_sq_request ? builder_sq_address : memory_index[7:0];
  assign sq_write_data = exec_sq ? exec_write_data : builder_sq_request ? builder_sq_data : memory_write_data;
  assign builder_sq_grant = enabled & builder_sq;

  // PRP memory
  wire exec_prp = exec_request & (exec_target == TARGET_PRP);
  wire builder_prp = ~exec_prp & builder_prp_request;
  wire memory_prp_access = ~exec_prp & ~builder_prp_request & memory_request & memory_prp;
  wire prp_access = enabled & (exec_prp | builder_prp_request | (memory_request & memory_prp));

  assign prp_chip_enable = prp_access;
  assign prp_write_enable = exec_prp ? exec_write : builder_prp_request | memory_write;
  assign prp_address = exec_prp ? exec_address : builder_prp_request ? builder_prp_address : memory_index[7:0];
  assign prp_write_data = exec_prp ? exec_write_data : builder_prp_request ? builder_prp_data : memory_write_data;
  assign builder_prp_grant = enabled & builder_prp;

  // CQ memory
  // A MEM write shown on cq_entry and not yet taken holds the CQ, so that cq_entry_valid never
  // drops before its transfer.
  reg memory_holds_cq;
  wire exec_cq = exec_request & (exec_target == TARGET_COMPLETION);
  wire memory_cq = memory_request & memory_completion;
  wire cq_by_memory = memory_holds_cq | (~exec_cq & memory_cq);
  wire cq_by_exec = exec_cq & ~memory_holds_cq;
  wire cq_write = cq_by_memory ? memory_write : exec_write;
  wire cq_any = cq_by_memory | cq_by_exec;
  wire cq_access = enabled & cq_any & (~cq_write | cq_entry_ready);

  assign cq_entry_valid = alive & cq_any & cq_write;
  assign cq_entry_address = cq_address;
  assign cq_entry_data = cq_write_data;
  assign cq_entry_byte_enable = cq_byte_enable;

  assign cq_chip_enable = cq_access;
  assign cq_write_enable = cq_write;
  assign cq_address = cq_by_memory ? memory_index[5:0] : exec_address[5:0];
  assign cq_write_data = cq_by_memory ? memory_write_data : exec_write_data;
  assign cq_byte_enable = cq_by_memory ? 8'hFF : exec_byte_enable;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      memory_holds_cq <= 1'b0;
    else if (cq_by_memory | memory_holds_cq)
      memory_holds_cq <= cq_by_memory & cq_write & ~cq_access;

  // grants
  assign exec_grant = enabled & exec_request & (exec_target == TARGET_COMPLETION ? cq_access & cq_by_exec : 1'b1);
  wire memory_served = memory_unmapped | memory_sq | memory_prp_access | (cq_by_memory & cq_access);
  assign memory_grant = enabled & memory_request & memory_served;

  // read data registers straight at the macro outputs
  reg sq_read_q;
  reg prp_read_q;
  reg cq_read_q;
  reg [63:0] sq_data_q;
  reg [63:0] prp_data_q;
  reg [63:0] cq_data_q;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sq_read_q <= 1'b0;
      prp_read_q <= 1'b0;
      cq_read_q <= 1'b0;
    end else begin
      sq_read_q <= sq_access & ~sq_write_enable;
      prp_read_q <= prp_access & ~prp_write_enable;
      cq_read_q <= cq_access & ~cq_write;
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      sq_data_q <= 64'h0;
    else if (sq_read_q)
      sq_data_q <= sq_read_data;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      prp_data_q <= 64'h0;
    else if (prp_read_q)
      prp_data_q <= prp_read_data;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      cq_data_q <= 64'h0;
    else if (cq_read_q)
      cq_data_q <= cq_read_data;

  // read return, two cycles after the grant
  reg exec_read_1;
  reg exec_read_2;
  reg [1:0] exec_target_1;
  reg [1:0] exec_target_2;
  reg memory_read_1;
  reg memory_read_2;
  reg [1:0] memory_target_1;
  reg [1:0] memory_target_2;
  wire [1:0] memory_target = memory_unmapped ? 2'd3 : memory_completion ? TARGET_COMPLETION :
                             memory_prp ? TARGET_PRP : TARGET_SUBMISSION;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      exec_read_1 <= 1'b0;
      exec_read_2 <= 1'b0;
      exec_target_1 <= 2'd0;
      exec_target_2 <= 2'd0;
      memory_read_1 <= 1'b0;
      memory_read_2 <= 1'b0;
      memory_target_1 <= 2'd0;
      memory_target_2 <= 2'd0;
    end else begin
      exec_read_1 <= exec_grant & ~exec_write;
      exec_read_2 <= exec_read_1;
      memory_read_1 <= memory_grant & ~memory_write;
      memory_read_2 <= memory_read_1;
      if (exec_grant)
        exec_target_1 <= exec_target;
      if (exec_read_1)
        exec_target_2 <= exec_target_1;
      if (memory_grant)
        memory_target_1 <= memory_target;
      if (memory_read_1)
        memory_target_2 <= memory_target_1;
    end

  assign exec_read_valid = exec_read_2;
  assign exec_read_data = (exec_target_2 == TARGET_COMPLETION) ? cq_data_q :
                          (exec_target_2 == TARGET_PRP) ? prp_data_q : sq_data_q;
  assign memory_read_valid = memory_read_2;
  assign memory_read_data = (memory_target_2 == TARGET_COMPLETION) ? cq_data_q :
                            (memory_target_2 == TARGET_PRP) ? prp_data_q :
                            (memory_target_2 == TARGET_SUBMISSION) ? sq_data_q : 64'h0;

  assign active = exec_read_1 | exec_read_2 | memory_read_1 | memory_read_2 |
                  sq_read_q | prp_read_q | cq_read_q | memory_holds_cq;

endmodule

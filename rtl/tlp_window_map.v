// Window offset of a 64-bit word to its memory and word address
module tlp_window_map (
  input [15:3] offset,
  output page,
  output submission,
  output prp,
  output completion,
  output [11:0] index
);

  wire io_submission = (offset[15:12] == 4'h8) & ~offset[11] & (offset[10:8] != 3'b111);
  wire admin_submission = offset[15:8] == 8'h90;
  wire io_completion = (offset[15:12] == 4'hB) & (offset[11:9] == 3'b000) & (offset[8:6] != 3'b111);
  wire admin_completion = offset[15:6] == 10'b1100000000;

  assign page = ~offset[15];
  assign submission = io_submission | admin_submission;
  assign prp = (offset[15:12] == 4'hA) & ~offset[11] & (offset[10:8] != 3'b111);
  assign completion = io_completion | admin_completion;

  // admin queues sit behind the I/O queues in the same memory
  assign index = page ? offset[14:3] :
                 admin_submission ? {4'h0, 3'b111, offset[7:3]} :
                 admin_completion ? {6'h00, 3'b111, offset[5:3]} :
                 io_completion ? {6'h00, offset[8:3]} :
                 {4'h0, offset[10:3]};

endmodule

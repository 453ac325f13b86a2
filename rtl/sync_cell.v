// Two-flop synchronizer, clears to 0
module sync_cell (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg stage1_q;
  reg stage2_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule

// Copy of the core clock's root enable in another clock domain, held three cycles after it falls
module run_hold (
  input  clk,
  input  rst_n,
  input  running,
  output held
);

  wire running_synced;
  reg [1:0] hold_count;

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (running),
    .q     (running_synced)
  );

  // Three edges after the copy falls cover a pointer change made on the last core edge: its
  // synchronizer may take it one edge late, and the data flag follows one edge after that.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 2'd3;
    end else if (running_synced) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  assign held = running_synced | (hold_count != 2'd0);

endmodule

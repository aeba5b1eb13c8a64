module lane_drop_check (
  input       clk_core,
  input       rst_n,
  input       head_valid,
  input [2:0] state,
  input       drop,
  input       legal
);

  localparam [2:0] LOADING = 3'd1;
  localparam [2:0] SAVING  = 3'd4;

  reg reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // no head word waits while the lane loads or saves, so the drop term with its state
  // condition stuck at 1 gives the same value as the design's own
  always @(posedge clk_core) begin
    if (reset_seen) begin
      assert (!(head_valid && (state == LOADING || state == SAVING)));
      assert (drop == (head_valid && !legal));
    end
  end

endmodule

bind lane_control lane_drop_check u_drop_check (
  .clk_core   (clk_core),
  .rst_n      (rst_n),
  .head_valid (head_valid),
  .state      (state),
  .drop       (drop),
  .legal      (legal)
);

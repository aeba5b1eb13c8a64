module lane_state_check (
  input       clk_core,
  input       rst_n,
  input [2:0] state
);

  localparam [2:0] DRAINING = 3'd5;

  reg reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // codes 6 and 7 lead only to the default branch
  always @(posedge clk_core) begin
    if (reset_seen) begin
      assert (state <= DRAINING);
    end
  end

endmodule

bind lane_control lane_state_check u_state_check (
  .clk_core (clk_core),
  .rst_n    (rst_n),
  .state    (state)
);

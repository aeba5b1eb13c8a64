module stream_staging_check (
  input       clk_core,
  input       rst_n,
  input       decoding,
  input [1:0] staging_count
);

  reg reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // With at most one word staged, a push of no word only writes the free entry.
  always @(posedge clk_core) begin
    if (reset_seen && decoding) begin
      assert (staging_count <= 2'd1);
    end
  end

endmodule

bind lane_stream_buffer stream_staging_check u_staging_check (
  .clk_core      (clk_core),
  .rst_n         (rst_n),
  .decoding      (decoding),
  .staging_count (staging_count)
);

module bank_mask_check (
  input        clk_core,
  input        rst_n,
  input        write_now,
  input [7:0]  write_address,
  input [63:0] write_mask,
  input [63:0] write_data,
  input [6:0]  tracked_address_a,
  input [63:0] tracked_word_a,
  input [6:0]  tracked_address_b,
  input [63:0] tracked_word_b
);

  reg reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  wire        bank_b   = write_address[7];
  wire        tracked  = write_address[6:0] == (bank_b ? tracked_address_b : tracked_address_a);
  wire [63:0] current  = bank_b ? tracked_word_b : tracked_word_a;

  // a write of one half carries the stored value of the other half
  always @(posedge clk_core) begin
    if (reset_seen && write_now && tracked) begin
      if (write_mask[31:0] == 32'd0) begin
        assert (write_data[31:0] == current[31:0]);
      end
      if (write_mask[63:32] == 32'd0) begin
        assert (write_data[63:32] == current[63:32]);
      end
    end
  end

endmodule

bind lane_context_stage bank_mask_check u_mask_check (
  .clk_core          (clk_core),
  .rst_n             (rst_n),
  .write_now         (write_now),
  .write_address     (write_address),
  .write_mask        (write_mask),
  .write_data        (write_data),
  .tracked_address_a (u_bank_a.u_macro.tracked_address),
  .tracked_word_a    (u_bank_a.u_macro.tracked_word),
  .tracked_address_b (u_bank_b.u_macro.tracked_address),
  .tracked_word_b    (u_bank_b.u_macro.tracked_word)
);

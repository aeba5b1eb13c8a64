module bin_channel_schedule_miter (
  input          clk_core,
  input          rst_n,
  input          blocked,
  input  [63:40] bin_data,
  input          bin_valid,
  input          head_take
);

  wire         reference_ready;
  wire         reference_head_valid;
  wire [63:40] reference_head_data;
  wire         reference_ports_enable;
  wire         mutant_ready;
  wire         mutant_head_valid;
  wire [63:40] mutant_head_data;
  wire         mutant_ports_enable;

  lane_bin_channel u_reference (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .blocked      (blocked),
    .bin_data     (bin_data),
    .bin_valid    (bin_valid),
    .bin_ready    (reference_ready),
    .head_valid   (reference_head_valid),
    .head_data    (reference_head_data),
    .head_take    (head_take),
    .ports_enable (reference_ports_enable)
  );

  lane_bin_channel_mutant u_mutant (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .blocked      (blocked),
    .bin_data     (bin_data),
    .bin_valid    (bin_valid),
    .bin_ready    (mutant_ready),
    .head_valid   (mutant_head_valid),
    .head_data    (mutant_head_data),
    .head_take    (head_take),
    .ports_enable (mutant_ports_enable)
  );

  // both copies start from one arbitrary state
  reg first_cycle = 1'b1;

  always @(posedge clk_core) begin
    first_cycle <= 1'b0;
  end

  always @* begin
    if (first_cycle) begin
      assume (u_mutant.count == u_reference.count);
      assume (u_mutant.reset_age == u_reference.reset_age);
      assume (u_mutant.bin_ready == u_reference.bin_ready);
      assume (u_mutant.fresh_valid == u_reference.fresh_valid);
      assume (u_mutant.fresh_opcode == u_reference.fresh_opcode);
      assume (u_mutant.fresh_word == u_reference.fresh_word);
      assume (u_mutant.last_dctx == u_reference.last_dctx);
      assume (u_mutant.last_word == u_reference.last_word);
      assume (u_mutant.schedule == u_reference.schedule);
      assume (u_mutant.entry[0] == u_reference.entry[0]);
      assume (u_mutant.entry[1] == u_reference.entry[1]);
    end
  end

  // ports
  always @* begin
    assert (mutant_ready == reference_ready);
    assert (mutant_head_valid == reference_head_valid);
    assert (mutant_head_data == reference_head_data);
    assert (mutant_ports_enable == reference_ports_enable);
  end

`ifdef INVARIANT
  // Outputs alone are not inductive, because words held in the entries can differ unseen for any
  // number of cycles. The copies differ only in schedule, and only in the two edges after a reset.
  wire [1:0] age = u_reference.reset_age;
  wire       schedule_after_reset = (age == 2'd0 && u_mutant.schedule == 3'd2 && !u_reference.fresh_valid) ||
                                    (age == 2'd1 && u_mutant.schedule == 3'd1);

  always @* begin
    assert (u_mutant.count == u_reference.count);
    assert (u_mutant.reset_age == u_reference.reset_age);
    assert (u_mutant.bin_ready == u_reference.bin_ready);
    assert (u_mutant.fresh_valid == u_reference.fresh_valid);
    assert (u_mutant.fresh_opcode == u_reference.fresh_opcode);
    assert (u_mutant.fresh_word == u_reference.fresh_word);
    assert (u_mutant.last_dctx == u_reference.last_dctx);
    assert (u_mutant.last_word == u_reference.last_word);
    assert (u_mutant.entry[0] == u_reference.entry[0]);
    assert (u_mutant.entry[1] == u_reference.entry[1]);
    assert (u_mutant.schedule == u_reference.schedule || (u_reference.schedule == 3'd0 && schedule_after_reset));
  end
`endif

endmodule

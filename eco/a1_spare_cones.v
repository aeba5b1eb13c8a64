// change 1: request vector of the arbiter
module a1_request (
  input  [3:0] valid,
  input  [3:0] level8,
  input  [3:0] level7,
  input  [3:0] level6,
  input        priority_off,
  output [3:0] request
);

  wire [3:0] over_n;
  wire [3:0] valid_n;
  wire [3:0] urgent;
  wire       low_none;
  wire       high_none;
  wire [1:0] keep_n;
  genvar     lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      AOI22x1_ASAP7_75t_L u_over (.A1(level8[lane]), .A2(level8[lane]), .B1(level7[lane]), .B2(level6[lane]), .Y(over_n[lane]));
      INVx2_ASAP7_75t_L u_valid (.A(valid[lane]), .Y(valid_n[lane]));
      NOR2x1_ASAP7_75t_L u_urgent (.A(valid_n[lane]), .B(over_n[lane]), .Y(urgent[lane]));
      OAI22x1_ASAP7_75t_L u_request (.A1(valid_n[lane]), .A2(over_n[lane]), .B1(valid_n[lane]), .B2(keep_n[lane / 2]), .Y(request[lane]));
    end
  endgenerate

  NOR2x1_ASAP7_75t_L u_low (.A(urgent[0]), .B(urgent[1]), .Y(low_none));
  AOI22x1_ASAP7_75t_L u_high (.A1(urgent[2]), .A2(urgent[2]), .B1(urgent[3]), .B2(urgent[3]), .Y(high_none));
  // two equal gates, each driving the requests of two lanes, since one OAI22x1 driving all four
  // requests across the east column broke the slew limit
  OAI22x1_ASAP7_75t_L u_keep_a (.A1(low_none), .A2(priority_off), .B1(high_none), .B2(priority_off), .Y(keep_n[0]));
  OAI22x1_ASAP7_75t_L u_keep_b (.A1(low_none), .A2(priority_off), .B1(high_none), .B2(priority_off), .Y(keep_n[1]));

endmodule

module a1_request_reference (
  input  [3:0] valid,
  input  [3:0] level8,
  input  [3:0] level7,
  input  [3:0] level6,
  input        priority_off,
  output [3:0] request
);

  wire [3:0] urgent = valid & (level8 | (level7 & level6));

  assign request = ((|urgent) && !priority_off) ? urgent : valid;

endmodule

// change 1: CTRL bit 8 on the fabric side, a spare flop whose QN is !ctrl_priority_off
module a1_switch_fabric (
  input  rst_n,
  input  ctrl_write_n,
  input  data,
  input  qn,
  output d
);

  wire held;
  wire next_n;
  wire reset;

  NAND2x1_ASAP7_75t_L u_held (.A(qn), .B(ctrl_write_n), .Y(held));
  OAI22x1_ASAP7_75t_L u_next (.A1(data), .A2(ctrl_write_n), .B1(held), .B2(held), .Y(next_n));
  INVx2_ASAP7_75t_L u_reset (.A(rst_n), .Y(reset));
  NOR2x1_ASAP7_75t_L u_d (.A(next_n), .B(reset), .Y(d));

endmodule

module a1_switch_fabric_reference (
  input  rst_n,
  input  ctrl_write_n,
  input  data,
  input  qn,
  output d
);

  assign d = !rst_n ? 1'b0 : !ctrl_write_n ? data : !qn;

endmodule

// change 1: command bit 35 takes the switch in a control command
module a1_switch_command (
  input  issue_table,
  input  data,
  input  switch_qn,
  output d
);

  // the A0 gate that drives the bit's D pin today
  wire table_bit = issue_table & data;
  wire taken;
  wire sum_n;

  NOR2x1_ASAP7_75t_L u_taken (.A(issue_table), .B(switch_qn), .Y(taken));
  NOR2x1_ASAP7_75t_L u_sum (.A(table_bit), .B(taken), .Y(sum_n));
  INVx2_ASAP7_75t_L u_d (.A(sum_n), .Y(d));

endmodule

module a1_switch_command_reference (
  input  issue_table,
  input  data,
  input  switch_qn,
  output d
);

  assign d = issue_table ? data : !switch_qn;

endmodule

// change 1: the core side's switch, a spare flop without reset whose QN is priority_off
module a1_switch_core (
  input  apply_control,
  input  captured,
  input  qn,
  output d
);

  wire apply_n;

  INVx2_ASAP7_75t_L u_apply (.A(apply_control), .Y(apply_n));
  AOI22x1_ASAP7_75t_L u_d (.A1(apply_control), .A2(captured), .B1(apply_n), .B2(qn), .Y(d));

endmodule

module a1_switch_core_reference (
  input  apply_control,
  input  captured,
  input  qn,
  output d
);

  assign d = !(apply_control ? captured : qn);

endmodule

// change 2: the stall flag, a spare flop whose QN is !stall_seen
module a1_stall_flag (
  input  [3:0] stall_full,
  input        rst_n,
  input        clear_qn,
  input        qn,
  output       d
);

  wire low_none;
  wire high_none;
  wire any;
  wire none;
  wire drop;

  NOR2x1_ASAP7_75t_L u_low (.A(stall_full[0]), .B(stall_full[1]), .Y(low_none));
  NOR2x1_ASAP7_75t_L u_high (.A(stall_full[2]), .B(stall_full[3]), .Y(high_none));
  NAND2x1_ASAP7_75t_L u_any (.A(low_none), .B(high_none), .Y(any));
  INVx2_ASAP7_75t_L u_none (.A(any), .Y(none));
  NAND2x1_ASAP7_75t_L u_drop (.A(rst_n), .B(clear_qn), .Y(drop));
  AOI22x1_ASAP7_75t_L u_d (.A1(drop), .A2(drop), .B1(qn), .B2(none), .Y(d));

endmodule

module a1_stall_flag_reference (
  input  [3:0] stall_full,
  input        rst_n,
  input        clear_qn,
  input        qn,
  output       d
);

  assign d = (!rst_n || !clear_qn) ? 1'b0 : (|stall_full) ? 1'b1 : !qn;

endmodule

// change 2: the snapshot bit (enable take_snapshot) and its fabric copy (enable capture), each a spare flop
// on the ungated clock that holds its value with QN inverted
module a1_stall_hold (
  input  enable,
  input  source_qn,
  input  qn,
  output d
);

  wire enable_n;

  // a NAND2x1 with both inputs joined serves as the inverter, since the east column has spare
  // NAND2x1 cells to spare and too few spare INVx2 cells for the lanes' cones and these
  NAND2x1_ASAP7_75t_L u_enable (.A(enable), .B(enable), .Y(enable_n));
  AOI22x1_ASAP7_75t_L u_d (.A1(enable), .A2(source_qn), .B1(enable_n), .B2(qn), .Y(d));

endmodule

module a1_stall_hold_reference (
  input  enable,
  input  source_qn,
  input  qn,
  output d
);

  assign d = enable ? !source_qn : !qn;

endmodule

// change 2: STATUS bit 24 joins the read value of ahb_hrdata[24] in a STATUS data phase with a valid snapshot
module a1_stall_read (
  input  value,
  input  status_valid_read,
  input  status_select,
  input  copy_qn,
  output result
);

  wire select_n;
  wire term;
  wire sum_n;

  NAND2x1_ASAP7_75t_L u_select (.A(status_valid_read), .B(status_select), .Y(select_n));
  NOR2x1_ASAP7_75t_L u_term (.A(select_n), .B(copy_qn), .Y(term));
  NOR2x1_ASAP7_75t_L u_sum (.A(value), .B(term), .Y(sum_n));
  NAND2x1_ASAP7_75t_L u_result (.A(sum_n), .B(sum_n), .Y(result));

endmodule

module a1_stall_read_reference (
  input  value,
  input  status_valid_read,
  input  status_select,
  input  copy_qn,
  output result
);

  assign result = value | (status_valid_read & status_select & !copy_qn);

endmodule

`timescale 1ps/100fs

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  // An unknown latch passes no edge. Icarus takes a step from 0 to x as a rising edge, so GCLK = CLK & x
  // would load the reset into flops behind a gate that the hardware may hold closed.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule

module reset_x_top;

  localparam CORE_HALF = 555.5;
  localparam FABRIC_HALF = 1250.0;
  localparam CORE_RESET_CYCLES = 10;
  localparam FABRIC_RESET_CYCLES = 5;
  localparam IDLE_CYCLES = 400;
  localparam START_CYCLES = 700;

  localparam RESTORE_CYCLES = 800;

  // START: encode, contexts from the table, initType 0, slice QP 32
  localparam [63:0] START_WORD = {4'h1, 1'b0, 1'b0, 2'd0, 8'd32, 8'd0, 40'd0};
  // SAVE with tag 5A, terminate bin 1, END, and START: encode, contexts from the snapshot with tag 5A
  localparam [63:0] SAVE_WORD = {4'h6, 12'd0, 8'h5A, 40'd0};
  localparam [63:0] TERM_WORD = {4'h3, 10'd0, 1'b1, 49'd0};
  localparam [63:0] END_WORD = {4'h7, 60'd0};
  localparam [63:0] RESTORE_WORD = {4'h1, 1'b0, 1'b1, 2'd0, 8'd0, 8'h5A, 40'd0};

  reg clk_core = 1'b0;
  reg clk_fabric = 1'b0;
  reg rst_core_n = 1'b1;
  reg ahb_hresetn = 1'b0;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(FABRIC_HALF) clk_fabric = !clk_fabric;

  reg  [255:0] bin_data = {256{1'bx}};
  reg  [3:0]   bin_valid = 4'b0000;
  wire [3:0]   bin_ready;
  wire [15:0]  ret0_data;
  wire [15:0]  ret1_data;
  wire [15:0]  ret2_data;
  wire [15:0]  ret3_data;
  wire [3:0]   ret_valid;
  wire         s_axis_tready;
  wire [3:0]   s_axis_room;
  wire [63:0]  m_axis_tdata;
  wire [7:0]   m_axis_tkeep;
  wire [2:0]   m_axis_tid;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'bx;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'bx;
  reg  [2:0]   ahb_hsize = 3'bx;
  reg  [31:0]  ahb_hwdata = 32'bx;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [17:0]  scan_out;

  // idle inputs: every ready high, data unknown while not qualified, and the block as the only AHB slave
  livenza_cabac dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .bin0_data     (bin_data[63:0]),
    .bin0_valid    (bin_valid[0]),
    .bin0_ready    (bin_ready[0]),
    .bin1_data     (bin_data[127:64]),
    .bin1_valid    (bin_valid[1]),
    .bin1_ready    (bin_ready[1]),
    .bin2_data     (bin_data[191:128]),
    .bin2_valid    (bin_valid[2]),
    .bin2_ready    (bin_ready[2]),
    .bin3_data     (bin_data[255:192]),
    .bin3_valid    (bin_valid[3]),
    .bin3_ready    (bin_ready[3]),
    .ret0_data     (ret0_data),
    .ret0_valid    (ret_valid[0]),
    .ret0_ready    (1'b1),
    .ret1_data     (ret1_data),
    .ret1_valid    (ret_valid[1]),
    .ret1_ready    (1'b1),
    .ret2_data     (ret2_data),
    .ret2_valid    (ret_valid[2]),
    .ret2_ready    (1'b1),
    .ret3_data     (ret3_data),
    .ret3_valid    (ret_valid[3]),
    .ret3_ready    (1'b1),
    .s_axis_tdata  (64'bx),
    .s_axis_tdest  (3'bx),
    .s_axis_tlast  (1'bx),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_room   (s_axis_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  // reset sequence
  // The core reset is asserted after time 0, so that its falling edge reaches the synchronizer.
  integer core_edges = 0;
  integer fabric_edges = 0;
  reg     core_asserted = 1'b0;
  reg     done = 1'b0;

  always @(posedge clk_core) begin
    if (core_asserted) core_edges <= core_edges + 1;
  end

  always @(posedge clk_fabric) begin
    fabric_edges <= fabric_edges + 1;
  end

  initial begin
    #300;
    rst_core_n = 1'b0;
    core_asserted = 1'b1;
    #(CORE_RESET_CYCLES * 2 * CORE_HALF + 417);
    rst_core_n = 1'b1;
  end

  // AHB-Lite releases its reset in step with the clock
  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #100;
    ahb_hresetn = 1'b1;
  end

  // checks
  reg [31:0] missed = 32'd0;
  integer    misses = 0;

  task check(input integer index, input [8*16:1] name, input reduced, input integer edges);
    begin
      if (reduced === 1'bx) begin
        if (!missed[index]) begin
          $display("reset_x: MISS %0s unknown at %0.3f ns, edge %0d of its clock after reset assertion", name, $realtime / 1000.0, edges);
        end
        missed[index] = 1'b1;
        misses = misses + 1;
      end
    end
  endtask

  // Outputs are sampled at the falling edge from the first rising edge of their clock after the
  // reset assertion, where the interface has them driven.
  always @(negedge clk_core) begin
    if (core_edges >= 1 && !done) begin
      check(0, "bin0_ready", ^bin_ready[0], core_edges);
      check(1, "bin1_ready", ^bin_ready[1], core_edges);
      check(2, "bin2_ready", ^bin_ready[2], core_edges);
      check(3, "bin3_ready", ^bin_ready[3], core_edges);
      check(4, "ret0_valid", ^ret_valid[0], core_edges);
      check(5, "ret1_valid", ^ret_valid[1], core_edges);
      check(6, "ret2_valid", ^ret_valid[2], core_edges);
      check(7, "ret3_valid", ^ret_valid[3], core_edges);
      check(8, "s_axis_tready", ^s_axis_tready, core_edges);
      check(9, "s_axis_room", ^s_axis_room, core_edges);
      check(10, "m_axis_tvalid", ^m_axis_tvalid, core_edges);
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_edges >= 1 && !done) begin
      check(11, "ahb_hreadyout", ^ahb_hreadyout, fabric_edges);
      check(12, "ahb_hresp", ^ahb_hresp, fabric_edges);
    end
  end

  // first accesses: a START on every lane from the first edge after the releases, held while the
  // lanes are disabled, then CTRL written to enable them, and STATUS, ERROR, TABLE_INDEX and LANE_STATUS read
  integer    lane;
  reg [3:0]  taken;
  reg [31:0] status;
  reg [3:0]  started;

  always @(posedge clk_core) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      taken[lane] = bin_valid[lane] && bin_ready[lane] === 1'b1;
    end
    #100;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (taken[lane]) begin
        bin_valid[lane] = 1'b0;
        bin_data[64*lane +: 64] = 64'bx;
      end
    end
  end

  task ahb_transfer(input write, input [11:0] address, input [31:0] write_data);
    begin
      @(posedge clk_fabric);
      #100;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_haddr = address;
      ahb_hsize = 3'b010;
      @(posedge clk_fabric);
      while (ahb_hreadyout !== 1'b1) @(posedge clk_fabric);
      #100;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'bx;
      ahb_haddr = 12'bx;
      ahb_hsize = 3'bx;
      ahb_hwdata = write ? write_data : 32'bx;
      @(posedge clk_fabric);
      while (ahb_hreadyout !== 1'b1) @(posedge clk_fabric);
      if (!write && ^ahb_hrdata === 1'bx) begin
        $display("reset_x: MISS ahb_hrdata unknown in the read of 0x%03h at %0.3f ns", address, $realtime / 1000.0);
        misses = misses + 1;
      end
      if (ahb_hresp !== 1'b0) begin
        $display("reset_x: MISS ahb_hresp is %b for the transfer to 0x%03h", ahb_hresp, address);
        misses = misses + 1;
      end
      #100;
      ahb_hwdata = 32'bx;
    end
  endtask

  // one bin-channel word on a lane, held until the lane takes it
  task send_word(input integer l, input [63:0] word);
    integer waited;
    begin
      @(posedge clk_core);
      #100;
      bin_data[64*l +: 64] = word;
      bin_valid[l] = 1'b1;
      waited = 0;
      while (bin_valid[l] === 1'b1 && waited < 2000) begin
        @(posedge clk_core);
        #200;
        waited = waited + 1;
      end
      if (bin_valid[l] === 1'b1) begin
        $display("reset_x: MISS lane %0d took no word %h in 2000 cycles", l, word);
        misses = misses + 1;
        bin_valid[l] = 1'b0;
        bin_data[64*l +: 64] = 64'bx;
      end
    end
  endtask

  task expect_state(input integer l, input [2:0] state, input [8*40:1] what);
    begin
      ahb_transfer(1'b0, 12'h040 + 4 * l, 32'bx);
      if (ahb_hrdata[2:0] !== state) begin
        $display("reset_x: MISS lane %0d state %0d %0s, expected %0d", l, ahb_hrdata[2:0], what, state);
        misses = misses + 1;
      end
    end
  endtask

  initial begin
    wait (rst_core_n === 1'b1 && ahb_hresetn === 1'b1);
    @(posedge clk_core);
    #100;
    bin_valid = 4'b1111;
    bin_data = {4{START_WORD}};
    repeat (IDLE_CYCLES) @(posedge clk_core);
    ahb_transfer(1'b1, 12'h004, 32'h0000_000F);
    repeat (START_CYCLES) @(posedge clk_core);
    ahb_transfer(1'b0, 12'h008, 32'bx);
    status = ahb_hrdata;
    ahb_transfer(1'b0, 12'h00C, 32'bx);
    ahb_transfer(1'b0, 12'h010, 32'bx);
    for (lane = 0; lane < 4; lane = lane + 1) begin
      ahb_transfer(1'b0, 12'h040 + 4 * lane, 32'bx);
    end

    started = ~bin_valid;

    // the first restore from a slot after the reset: lane 3 saves its set into lane 0's slot,
    // lane 0 ends its substream and starts again from the snapshot, and both must be encoding
    send_word(3, SAVE_WORD);
    send_word(0, TERM_WORD);
    send_word(0, END_WORD);
    send_word(0, RESTORE_WORD);
    repeat (RESTORE_CYCLES) @(posedge clk_core);
    expect_state(0, 3'd2, "after its START from the snapshot");
    expect_state(3, 3'd2, "after its SAVE");
    @(negedge clk_core);
    done = 1'b1;
    $display("reset_x: livenza_cabac checked to core edge %0d and fabric edge %0d", core_edges, fabric_edges);
    $display("reset_x: STATUS read 0x%08h, lanes that took their START: %b", status, started);

    // qualified outputs, reported and not judged
    $display("reset_x: exempt ret<i>_data %0sknown, qualified by ret<i>_valid",
             ^{ret0_data, ret1_data, ret2_data, ret3_data} === 1'bx ? "un" : "");
    $display("reset_x: exempt m_axis_tdata, tkeep, tid, tlast %0sknown, qualified by m_axis_tvalid",
             ^{m_axis_tdata, m_axis_tkeep, m_axis_tid, m_axis_tlast} === 1'bx ? "un" : "");
    $display("reset_x: exempt ahb_hrdata outside the data phase of a read");
    $display("reset_x: exempt scan_out %0sknown, read only in shift mode", ^scan_out === 1'bx ? "un" : "");

    if (misses) begin
      $fatal(1, "reset_x: FAIL livenza_cabac, %0d misses: unknown samples on control outputs or read data, words not taken, lanes in the wrong state", misses);
    end
    $display("reset_x: PASS livenza_cabac, 13 control outputs and the read data of 9 registers known, and the first restore from a slot done");
    $finish;
  end

endmodule

module reset_x_lane;

  localparam CORE_HALF = 555.5;
  localparam RESET_CYCLES = 8;
  localparam CHECK_CYCLES = 400;

  reg clk_core = 1'b0;
  reg rst_n = 1'b0;

  always #(CORE_HALF) clk_core = !clk_core;

  wire        bin_ready;
  wire [15:0] ret_data;
  wire        ret_valid;
  wire        ring_in_busy;
  wire        ring_out_valid;
  wire        ring_out_head;
  wire [63:0] ring_out_data;
  wire        init_req;
  wire [1:0]  init_type;
  wire [5:0]  init_qp;
  wire        out_valid;
  wire [63:0] out_data;
  wire        out_last;
  wire [7:0]  out_keep;
  wire        in_ready;
  wire        stream_room;
  wire [8:0]  sbuf_level;
  wire        sbuf_full;
  wire        stall_full;
  wire [31:0] status;
  wire [3:0]  scan_out;

  // idle inputs: no valid, every ready high, data unknown while not qualified
  cabac_lane dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .lane_id        (3'd0),
    .scan_out       (scan_out),
    .lane_enable    (1'b0),
    .bin_data       (64'bx),
    .bin_valid      (1'b0),
    .bin_ready      (bin_ready),
    .ret_data       (ret_data),
    .ret_valid      (ret_valid),
    .ret_ready      (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_head   (1'bx),
    .ring_in_data   (64'bx),
    .ring_in_busy   (ring_in_busy),
    .ring_out_valid (ring_out_valid),
    .ring_out_head  (ring_out_head),
    .ring_out_data  (ring_out_data),
    .ring_out_busy  (1'b0),
    .init_req       (init_req),
    .init_type      (init_type),
    .init_qp        (init_qp),
    .init_valid     (1'b0),
    .init_addr      (8'bx),
    .init_data      (64'bx),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_keep       (out_keep),
    .out_ready      (1'b1),
    .in_valid       (1'b0),
    .in_data        (64'bx),
    .in_last        (1'bx),
    .in_ready       (in_ready),
    .stream_room    (stream_room),
    .sbuf_level     (sbuf_level),
    .sbuf_full      (sbuf_full),
    .stall_full     (stall_full),
    .status         (status),
    .error_clear    (4'd0)
  );

  // synchronous reset, released after a rising edge
  integer edges = 0;
  reg     done = 1'b0;

  always @(posedge clk_core) begin
    edges <= edges + 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    #100;
    rst_n = 1'b1;
  end

  reg [31:0] missed = 32'd0;
  integer    misses = 0;

  task check(input integer index, input [8*16:1] name, input reduced);
    begin
      if (reduced === 1'bx) begin
        if (!missed[index]) begin
          $display("reset_x: MISS %0s unknown at %0.3f ns, edge %0d after reset assertion", name, $realtime / 1000.0, edges);
        end
        missed[index] = 1'b1;
        misses = misses + 1;
      end
    end
  endtask

  // The status word and the buffer level are read by the top every cycle without a valid.
  always @(negedge clk_core) begin
    if (edges >= 1 && !done) begin
      check(0, "bin_ready", ^bin_ready);
      check(1, "ret_valid", ^ret_valid);
      check(2, "ring_in_busy", ^ring_in_busy);
      check(3, "ring_out_valid", ^ring_out_valid);
      check(4, "init_req", ^init_req);
      check(5, "out_valid", ^out_valid);
      check(6, "in_ready", ^in_ready);
      check(7, "stream_room", ^stream_room);
      check(8, "sbuf_level", ^sbuf_level);
      check(9, "sbuf_full", ^sbuf_full);
      check(10, "stall_full", ^stall_full);
      check(11, "status", ^status);
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    repeat (CHECK_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    done = 1'b1;
    $display("reset_x: cabac_lane checked to edge %0d, %0d after the release", edges, CHECK_CYCLES);

    $display("reset_x: exempt ret_data %0sknown, qualified by ret_valid", ^ret_data === 1'bx ? "un" : "");
    $display("reset_x: exempt ring_out_head, ring_out_data %0sknown, qualified by ring_out_valid",
             ^{ring_out_head, ring_out_data} === 1'bx ? "un" : "");
    $display("reset_x: exempt init_type, init_qp %0sknown, qualified by init_req",
             ^{init_type, init_qp} === 1'bx ? "un" : "");
    $display("reset_x: exempt out_data, out_last, out_keep %0sknown, qualified by out_valid",
             ^{out_data, out_last, out_keep} === 1'bx ? "un" : "");
    $display("reset_x: exempt scan_out %0sknown, read only in shift mode", ^scan_out === 1'bx ? "un" : "");

    if (misses) begin
      $fatal(1, "reset_x: FAIL cabac_lane, %0d unknown samples on control outputs", misses);
    end
    $display("reset_x: PASS cabac_lane, 12 control outputs known");
    $finish;
  end

endmodule

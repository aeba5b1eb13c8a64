`timescale 1ps/100fs

module reset_time_case #(
  parameter integer NUMBER = 0,
  parameter integer KIND = 0,
  parameter integer CORE_PHASE = 0,
  parameter integer OFFSET = 0,
  parameter integer ASSERT_DELAY = 0,
  parameter integer RESET_LENGTH = 0
) (
  output reg        done,
  output reg [3:0]  faults,
  output reg [63:0] core_release,
  output reg [63:0] fabric_release,
  output reg [63:0] bit_time,
  output reg [63:0] read_time
);

  localparam KIND_BOTH = 0;
  localparam KIND_CORE = 1;
  localparam KIND_FABRIC = 2;

  localparam real CORE_HALF = 555.5;
  localparam real FABRIC_HALF = 1250.0;
  localparam integer FABRIC_RELEASE_EDGE = 25;
  localparam real FABRIC_RELEASE = 2.0 * FABRIC_HALF * FABRIC_RELEASE_EDGE - FABRIC_HALF + 100.0;
  localparam real TIMEOUT = 500000.0;
  localparam real HOLD = 200000.0;

  localparam FAULT_NEVER = 0;
  localparam FAULT_EARLY = 1;
  localparam FAULT_DROPPED = 2;
  localparam FAULT_READ = 3;

  reg clk_core = 1'b0;
  reg clk_fabric = 1'b0;
  reg rst_core_n = 1'b1;
  reg ahb_hresetn = 1'b0;

  initial begin
    #(CORE_PHASE);
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  always #(FABRIC_HALF) clk_fabric = !clk_fabric;

  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'bx;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'bx;
  reg  [2:0]   ahb_hsize = 3'bx;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [3:0]   bin_ready;
  wire [3:0]   ret_valid;
  wire [63:0]  ret_data;
  wire         s_axis_tready;
  wire [3:0]   s_axis_room;
  wire [63:0]  m_axis_tdata;
  wire [7:0]   m_axis_tkeep;
  wire [2:0]   m_axis_tid;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire [17:0]  scan_out;

  // idle block, the AHB slave alone on its bus
  livenza_cabac dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .bin0_data     (64'bx),
    .bin0_valid    (1'b0),
    .bin0_ready    (bin_ready[0]),
    .bin1_data     (64'bx),
    .bin1_valid    (1'b0),
    .bin1_ready    (bin_ready[1]),
    .bin2_data     (64'bx),
    .bin2_valid    (1'b0),
    .bin2_ready    (bin_ready[2]),
    .bin3_data     (64'bx),
    .bin3_valid    (1'b0),
    .bin3_ready    (bin_ready[3]),
    .ret0_data     (ret_data[15:0]),
    .ret0_valid    (ret_valid[0]),
    .ret0_ready    (1'b1),
    .ret1_data     (ret_data[31:16]),
    .ret1_valid    (ret_valid[1]),
    .ret1_ready    (1'b1),
    .ret2_data     (ret_data[47:32]),
    .ret2_valid    (ret_valid[2]),
    .ret2_ready    (1'b1),
    .ret3_data     (ret_data[63:48]),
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
    .ahb_hwdata    (32'bx),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  // STATUS bit 0 as the register file reads it
  wire status_ready = dut.u_ahb_regs.status_value[0];

  // watched from the first release of the case, times in units of 100 fs
  reg armed = 1'b0;
  reg later_released = 1'b0;
  reg bit_seen = 1'b0;
  reg read_seen = 1'b0;

  task fault(input integer index, input [8*48:1] text);
    begin
      if (!faults[index]) begin
        $display("reset_time: case %0d %0s at %0.3f ns", NUMBER, text, $realtime / 1000.0);
      end
      faults[index] = 1'b1;
    end
  endtask

  // a release while armed is the later one
  task note_release;
    begin
      if (armed) begin
        later_released = 1'b1;
        if (status_ready !== 1'b0) begin
          fault(FAULT_EARLY, "bit 0 not 0 at the later release");
        end
      end
      armed = 1'b1;
    end
  endtask

  always @(posedge status_ready) begin
    if (armed && !later_released) begin
      fault(FAULT_EARLY, "bit 0 rose before the later release");
    end else if (armed && !bit_seen) begin
      bit_seen = 1'b1;
      bit_time = $realtime * 10.0;
    end
  end

  always @(negedge status_ready) begin
    if (armed && bit_seen) begin
      fault(FAULT_DROPPED, "bit 0 fell again");
    end
  end

  // back-to-back STATUS reads, the next address in each data phase
  reg polling = 1'b0;
  reg pending = 1'b0;

  always @(posedge clk_fabric) begin
    if (ahb_hresetn === 1'b1 && ahb_hreadyout === 1'b1) begin
      if (pending && armed) begin
        if (ahb_hresp !== 1'b0 || ahb_hrdata[0] === 1'bx) begin
          fault(FAULT_READ, "read of STATUS not OKAY or bit 0 unknown");
        end else if (ahb_hrdata[0] && !bit_seen) begin
          fault(FAULT_READ, "STATUS read 1 before bit 0 rose");
        end else if (ahb_hrdata[0] && !read_seen) begin
          read_seen = 1'b1;
          read_time = $realtime * 10.0;
        end else if (!ahb_hrdata[0] && read_seen) begin
          fault(FAULT_DROPPED, "STATUS read 0 after reading 1");
        end
      end
      pending = ahb_hsel && ahb_htrans[1];
    end
    #100;
    ahb_hsel = polling;
    ahb_htrans = polling ? 2'b10 : 2'b00;
    ahb_haddr = polling ? 12'h008 : 12'bx;
    ahb_hwrite = polling ? 1'b0 : 1'bx;
    ahb_hsize = polling ? 3'b010 : 3'bx;
  end

  // The first read is sampled at the first edge after the release, like any first transfer.
  task release_fabric;
    begin
      polling = 1'b1;
      #100;
      note_release;
      ahb_hresetn = 1'b1;
      fabric_release = $realtime * 10.0;
    end
  endtask

  task release_core;
    begin
      note_release;
      rst_core_n = 1'b1;
      core_release = $realtime * 10.0;
    end
  endtask

  // wait for the bit and for a read of it, then check that it stays
  real release_time;

  task wait_return;
    begin
      release_time = $realtime;
      while (!(bit_seen && read_seen) && $realtime < release_time + TIMEOUT) begin
        @(posedge clk_fabric);
      end
      if (!bit_seen || !read_seen) begin
        fault(FAULT_NEVER, "STATUS bit 0 did not return");
      end
      #(HOLD);
      armed = 1'b0;
      polling = 1'b0;
    end
  endtask

  initial begin
    done = 1'b0;
    faults = 4'd0;
    core_release = 64'd0;
    fabric_release = 64'd0;
    bit_time = 64'd0;
    read_time = 64'd0;
  end

  // a shorter core reset than the case table's can be asked for with +core_reset_ps
  integer core_length;

  initial begin
    if (!$value$plusargs("core_reset_ps=%d", core_length)) begin
      core_length = RESET_LENGTH;
    end
  end

  // power-up with both resets asserted and both clocks running
  // The core reset falls after time 0, so that the synchronizer sees the edge.
  initial begin
    #300;
    rst_core_n = 1'b0;
    #(FABRIC_RELEASE + OFFSET - 300.0);
    if (KIND == KIND_BOTH) begin
      release_core;
    end else begin
      rst_core_n = 1'b1;
    end
  end

  initial begin
    repeat (FABRIC_RELEASE_EDGE) @(posedge clk_fabric);
    if (KIND == KIND_BOTH) begin
      release_fabric;
      wait (later_released);
      wait_return;
    end else begin
      #100;
      ahb_hresetn = 1'b1;
      wait (status_ready === 1'b1);
      #(HOLD);
    end

    // one reset alone, the other domain running
    if (KIND == KIND_CORE) begin
      #(ASSERT_DELAY);
      rst_core_n = 1'b0;
      #(core_length);
      armed = 1'b1;
      release_core;
      @(posedge clk_fabric);
      polling = 1'b1;
      wait_return;
    end
    if (KIND == KIND_FABRIC) begin
      repeat (ASSERT_DELAY) @(posedge clk_fabric);
      #100;
      ahb_hresetn = 1'b0;
      repeat (RESET_LENGTH) @(posedge clk_fabric);
      armed = 1'b1;
      release_fabric;
      wait_return;
    end
    done = 1'b1;
  end

endmodule

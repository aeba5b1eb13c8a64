module cabac_stream_in #(
  parameter LANES = 4
) (
  input                    clk,
  input                    rst_n,

  input  [63:0]            s_axis_tdata,
  input  [2:0]             s_axis_tdest,
  input                    s_axis_tlast,
  input                    s_axis_tvalid,
  output reg               s_axis_tready,
  output reg [LANES-1:0]   s_axis_room,

  output [LANES-1:0]       lane_valid,
  output [63:0]            lane_data,
  output                   lane_last,
  input  [LANES-1:0]       lane_ready,
  input  [LANES-1:0]       lane_room,

  input                    stray_clear,
  output reg               stray_error
);

  // two-entry skid, the head entry drives the lanes
  reg        head_valid;
  reg [2:0]  head_dest;
  reg [63:0] head_data;
  reg        head_last;
  reg        skid_valid;
  reg [2:0]  skid_dest;
  reg [63:0] skid_data;
  reg        skid_last;

  wire [7:0] lane_ready_padded = {{8-LANES{1'b0}}, lane_ready};
  wire       head_stray = {29'd0, head_dest} >= LANES;
  wire       pop = head_valid && (head_stray || lane_ready_padded[head_dest]);
  wire       head_free = !head_valid || pop;

  // the input word goes to the head when it is free and the skid empty, else to the skid
  wire head_from_skid = head_free && skid_valid;
  wire head_from_input = head_free && !skid_valid && s_axis_tready;
  wire skid_from_input = !head_free && s_axis_tready;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (head_from_input) begin
        head_valid <= s_axis_tvalid;
      end else if (head_free) begin
        head_valid <= skid_valid;
      end
      if (skid_from_input) begin
        skid_valid <= s_axis_tvalid;
      end else if (head_free) begin
        skid_valid <= 1'b0;
      end
      if (skid_from_input) begin
        s_axis_tready <= !s_axis_tvalid;
      end else begin
        s_axis_tready <= head_free || !skid_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (head_from_input) begin
      head_dest <= s_axis_tdest;
      head_data <= s_axis_tdata;
      head_last <= s_axis_tlast;
    end else if (head_from_skid) begin
      head_dest <= skid_dest;
      head_data <= skid_data;
      head_last <= skid_last;
    end
    if (!skid_valid) begin
      skid_dest <= s_axis_tdest;
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
    end
  end

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_valid
      assign lane_valid[lane] = head_valid && (head_dest == lane);
    end
  endgenerate

  assign lane_data = head_data;
  assign lane_last = head_last;

  // words for lane numbers of LANES or more are taken and dropped
  always @(posedge clk) begin
    if (!rst_n) begin
      stray_error <= 1'b0;
    end else if (head_valid && head_stray) begin
      stray_error <= 1'b1;
    end else if (stray_clear) begin
      stray_error <= 1'b0;
    end
  end

  // A lane clears stream_room only at the edge after it takes the word with in_last, so its room can
  // rise while that word waits here. Hold the bit low from the transfer of a tlast word until then.
  reg  [LANES-1:0] last_taken;
  wire [LANES-1:0] last_held;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_room
      assign last_held[lane] = (s_axis_tvalid && s_axis_tready && s_axis_tlast && s_axis_tdest == lane) ||
                               (skid_valid && skid_last && skid_dest == lane) ||
                               (head_valid && head_last && head_dest == lane) ||
                               last_taken[lane];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      last_taken <= {LANES{1'b0}};
      s_axis_room <= {LANES{1'b0}};
    end else begin
      last_taken <= lane_valid & lane_ready & {LANES{head_last}};
      s_axis_room <= lane_room & ~last_held;
    end
  end

endmodule

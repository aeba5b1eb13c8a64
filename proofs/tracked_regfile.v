// One word, at an address chosen freely at the start, is stored and read back. Every other read,
// and a read of the word being written, returns a free value.
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg  [6:0]  tracked_address;
  reg  [63:0] tracked_word;
  wire [63:0] free_data;

  always @(posedge wclk) begin
    tracked_address <= tracked_address;
    if (wen_in && waddr_in == tracked_address) begin
      tracked_word <= (tracked_word & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  wire collision = wen_in && waddr_in == raddr_in && |wmask_in;

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (raddr_in == tracked_address && !collision) ? tracked_word : free_data;
    end
  end

endmodule

include = "signoff/cabac_lane.limits.toml"
design = "designs/cabac_lane.json"
# the extra bench runs the whole top around the lane's netlist, which takes several of the stock time-outs
patience = 4

[vars]
lane = "build/orfs/results/asap7/cabac_lane/base"

[files]
synth = "$lane/1_2_yosys.v"
odb = "$lane/6_final.odb"
gds = "$lane/6_final.gds"

# memories

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# the bench builds the whole top around the lane, table SRAMs included
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# modes

[[mode]]
name = "func"
sdc = ["constraints/cabac_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_lane.shift.sdc"]

# port budgets

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["bin_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.51]

# The least input delays are the lane's hold budgets: 20 ps on the ring and the initialization inputs,
# 10 ps on the scan and stream inputs and 25 ps on the lane's controls, given here as percentages of the
# period rounded up.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [1.81, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.91, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0.91, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "init_*"
modes = ["func"]
input_pct = [1.81, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["rst_n", "lane_*", "error_clear", "out_*"]
modes = ["func"]
input_pct = [2.26, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_en", "test_mode", "stream_room", "sbuf_*", "stall_full", "status"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_*", "init_*"]
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in", "in_*"]
modes = ["shift"]
input_ns = [0.010, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rst_n", "lane_*", "error_clear", "out_*"]
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches four chains by location after global placement"

# structure

[[allow]]
what = "constant_output"
names = ["status[14]", "status[15]", "status[28]", "status[29]", "status[30]", "status[31]"]
reason = "reserved bits of the lane's LANE_STATUS word read as 0 (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["bin_data[0]", "bin_data[1]", "bin_data[2]", "bin_data[3]", "bin_data[4]", "bin_data[5]", "bin_data[6]", "bin_data[7]", "bin_data[8]", "bin_data[9]", "bin_data[10]", "bin_data[11]", "bin_data[12]", "bin_data[13]", "bin_data[14]", "bin_data[15]", "bin_data[16]", "bin_data[17]", "bin_data[18]", "bin_data[19]", "bin_data[20]", "bin_data[21]", "bin_data[22]", "bin_data[23]", "bin_data[24]", "bin_data[25]", "bin_data[26]", "bin_data[27]", "bin_data[28]", "bin_data[29]", "bin_data[30]", "bin_data[31]", "bin_data[32]", "bin_data[33]", "bin_data[34]", "bin_data[35]", "bin_data[36]", "bin_data[37]", "bin_data[38]", "bin_data[39]"]
reason = "no command of the bin channel has a field in bin_data bits 39 to 0 (Interface, Bin channel); the port keeps the full 64-bit command word of the top"

[[allow]]
what = "unread_input"
names = ["lane_id"]
reason = "every lane is one layout and none of its logic depends on its number; the top ties the port so that a later revision can use it without a new lane interface"

# the top around the lane, which runs every copy of the lane's RTL inside the four-lane block
[[extra_bench]]
top = "livenza_cabac_tb"
files = [
  "rtl/lib/reset_sync.v",
  "rtl/lib/sram_256x32.v",
  "rtl/lib/sync_2ff.v",
  "rtl/top/cabac_ahb_regs.v",
  "rtl/top/cabac_core_link.v",
  "rtl/top/cabac_fabric_link.v",
  "rtl/top/cabac_init_context.v",
  "rtl/top/cabac_init_engine.v",
  "rtl/top/cabac_ring_wrap.v",
  "rtl/top/cabac_stall_counter.v",
  "rtl/top/cabac_stream_in.v",
  "rtl/top/cabac_stream_out.v",
  "rtl/top/livenza_cabac.v",
  "tb/cabac_ref_pkg.sv",
  "tb/handshake_check.sv",
  "tb/livenza_cabac_tb.sv",
]
plusargs = [
  "+test=encode",
  "+test=decode",
  "+test=wpp",
  "+test=hazards",
  "+test=init",
  "+test=drain",
  "+test=reset_core",
  "+test=reset_fabric",
  "+test=registers",
  "+test=workload",
  "+test=decode_rate",
]

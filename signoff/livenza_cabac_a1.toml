include = "signoff/livenza_cabac_a1.limits.toml"
design = "$rtl/design.json"
# the gate-level bench simulates the four lanes' netlists inside the top's
patience = 4

# flow/a1.mk passes rtl, a0 and a1 with -D
[vars]
# the A1 RTL, patched into a copy, and its design file
rtl = "build/a1"
lane = "build/orfs/results/asap7/cabac_lane/base"
a0 = "build/orfs/results/asap7/livenza_cabac/base"
a1 = "build/orfs/results/asap7/livenza_cabac/a1"
# the spare flop that the ECO took for the stall flag's hold bit, from its spare map (eco_spares.csv)
stall_snapshot = "spare_1_flop_clk_core_0"

# synthesis of the patched RTL, and the ECO of the routed A0 top
[files]
synth = "$a1/1_2_yosys.v"
odb = "$a1/6_final.odb"
gds = "$a1/6_final.gds"

[frozen]
start = "$a0/6_final.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline", "ports"]
reason = "revision A1 changes metal only, on the spare cells placed in A0"

# the hardened lane and the memories of both levels

[[macro]]
name = "cabac_lane"
lef = "$lane/cabac_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/cabac_lane_slow.lib", typical = "$lane/cabac_lane_typical.lib", fast = "$lane/cabac_lane_fast.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# modes

[[mode]]
name = "func"
sdc = ["constraints/livenza_cabac.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/livenza_cabac.shift.sdc"]

# crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode takes the core reset around its synchronizer, so the tester drives every register's reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_link.cmd_req", "u_fabric_link.clear_req", "u_fabric_link.snap_ack"]
reason = "requests and the snapshot acknowledge of the fabric side, each through a two-flop synchronizer in the core link"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_link.cmd_ack", "u_core_link.clear_ack", "u_core_link.core_ready", "u_core_link.snap_req"]
reason = "acknowledges, the ready flag and the snapshot request of the core side, each through a two-flop synchronizer in the fabric link"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_link.command"]
reason = "the command word, with the priority switch in bit 35, is held while its request crosses and is captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_init_engine.table_rdata"]
reason = "a TABLE_DATA read word is loaded once in the core domain before the acknowledge is sent and held until the next table access, and the fabric side captures it once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.snapshot"]
reason = "the status snapshot is held while its request crosses and is copied once the synchronized request is seen"

# The ECO keeps the spare cells' names, so the hold bit of the stall flag goes by the spare flop that
# eco_a1.tcl reports for stall_snapshot, which follows the A0 database.
[[crossing]]
scheme = "qualified"
from = ["$stall_snapshot"]
reason = "the hold bit of the stall flag is loaded with the status snapshot and copied to the fabric side with it"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches one chain for each clock after global placement, and the lanes bring their own chains"

# structure

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ transfers alike and reads only whether a transfer is active (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[30]"]
reason = "no register has a writable bit 30: the table word ends at bit 29 and ERROR uses bits 15 to 0 and 31 with four lanes"

[[allow]]
what = "constant_output"
names = ["m_axis_tid[2]"]
reason = "m_axis_tid carries lane numbers up to 4 for a five-lane build, so its top bit is 0 with four lanes"

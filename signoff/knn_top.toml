# knn_top sign-off configuration
include = ["signoff/knn_top.limits.toml", "signoff/knn_top.power.toml"]
design = "$design"

# the two-engine build runs with -D design=designs/knn_top_engines2.json
[vars]
design = "design.json"
# the routed top after the post-route ECO round; that round's own
# extraction runs on the ECO stage's database with -D top_odb=...
top_odb = "build/flow/knn_top/patch/results/6_final.odb"
top_gds = "build/flow/knn_top/patch/results/6_final.gds"

[files]
synth = "build/flow/knn_top/results/1_2_yosys.v"
odb = "$top_odb"
gds = "$top_gds"

# the committed hand-off views against those that make views-rebuilt writes;
# views/MANIFEST.csv holds the release run's hashes of the large views, whose
# GDS carries its write time, so it is not compared
[[rebuilt]]
committed = "views/knn_top*"
built = "build/views/knn_top*"

[[rebuilt]]
committed = "views/knn_bist_map.csv"
built = "build/views/knn_bist_map.csv"

[[mode]]
name = "func"
sdc = ["constraints/knn_top.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/knn_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knn_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/knn_tb_pkg.sv", "tb/fakeram_256x64.v"]

# the hardened partition, from its own flow
[[macro]]
name = "knn_part"
lef = "build/flow/knn_part/patch/results/knn_part.lef"
gds = "build/flow/knn_part/patch/results/6_final.gds"
lib = { slow = "build/flow/knn_part/patch/results/knn_part_slow.lib", typical = "build/flow/knn_part/patch/results/knn_part_typical.lib", fast = "build/flow/knn_part/patch/results/knn_part_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the launching flop's clock is low"

# AHB-Lite slave (interface specification, Registers)
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "every register access completes with no wait state and an OKAY response"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize"]
reason = "registers are word addressed and every access acts on the whole word"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is taken when hsel, hready and htrans[1] are high, so NONSEQ and SEQ are served alike"

[[allow]]
what = "unread_input"
names = ["hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "CTRL is the only writable register and holds one bit, BIST_START"

# Point format: bits 79 to 70 are reserved (interface specification, Point format)
[[allow]]
what = "unread_input"
names = ["pt_data[70]", "pt_data[71]", "pt_data[72]", "pt_data[73]", "pt_data[74]", "pt_data[75]", "pt_data[76]", "pt_data[77]", "pt_data[78]", "pt_data[79]"]
reason = "reserved bits of the point format, spare for wider flags"

# Clock domain crossings between core_clk and hclk
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_first"]
modes = ["func", "mbist"]
reason = "core reset pin, asynchronous to core_clk and passed on core_clk through both flops of u_core_reset_sync, which have no asynchronous clear, so the core domain enters and leaves reset at the second rising core_clk edge after the pin changes, and not while core_clk is stopped"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_last"]
reason = "synchronized core reset, brought into hclk by u_regs.u_core_reset_sync for STATUS.CORE_RESET"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bist_req"]
reason = "BIST request level, held until the acknowledge returns, synchronized by u_mbist_ctrl.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.bist_ack"]
reason = "BIST acknowledge level, synchronized by u_regs.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_order_count.gray_q"]
reason = "Gray-coded order error count that moves by at most one a core_clk cycle, synchronized bit by bit by u_regs.u_order_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail_result", "u_mbist_ctrl.dropped"]
to = ["u_regs.fail", "u_regs.dropped"]
reason = "BIST results, held by the core side while the acknowledge is high; u_regs samples them only through its result clock gate, enabled by the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the top's scan_out low"

# AHB reset, synchronous to hclk
[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan ports, quiet outside shift
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.2]
load_ff = 5.0

# scan ports and the reset in shift, a fifth of the scan_clk period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]
load_ff = 5.0

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

# functional ports keep their budgets in shift
[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "qry_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks, the asynchronous reset and the static test controls
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

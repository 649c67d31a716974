# knn_part sign-off configuration
include = "signoff/knn_part.limits.toml"
design = "designs/knn_part.json"

# the routed partition after the post-route ECO round; that round's own
# extraction runs on the ECO stage's database with -D part_odb=...
[vars]
part_odb = "build/flow/knn_part/patch/results/6_final.odb"
part_gds = "build/flow/knn_part/patch/results/6_final.gds"

[files]
synth = "build/flow/knn_part/results/1_2_yosys.v"
odb = "$part_odb"
gds = "$part_gds"

# the committed hand-off views against those that make views-rebuilt writes
[[rebuilt]]
committed = "views/knn_part*"
built = "build/views/knn_part*"

[[mode]]
name = "func"
sdc = ["constraints/knn_part.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/knn_part.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knn_part.shift.sdc"]

# the testbench's SRAM model stores writes exactly and injects stuck bits
[[macro]]
name = "fakeram_256x64"
model = ["tb/knn_tb_pkg.sv", "tb/fakeram_256x64.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the launching flop's clock is low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the top switches the partition's clock to scan_clk, so the partition's own scan_mode port drives nothing and is kept for the interface"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# spine ports, budgets from the top's spine wiring
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
input_ns = [-0.015, 0.6]
output_ns = [-0.06, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

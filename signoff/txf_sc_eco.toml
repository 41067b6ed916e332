include = "signoff/txf_sc.limits.toml"
design = "designs/txf_sc_eco.json"

# the partition after the late change, built by the ECO on the frozen routed partition
[files]
synth = "build/txf_sc_eco/1_synth.v"
odb = "build/txf_sc_eco/9_final.odb"
gds = "build/txf_sc_eco/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txf_sc/func.sdc", "constraints/txf_sc/conditions.sdc", "constraints/txf_sc/clk_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txf_sc/shift.sdc", "constraints/txf_sc/conditions.sdc", "constraints/txf_sc/clk_core.sdc"]

# port budgets from the floorplan, as the partition constraints derive them
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sym_*"
output_ns = [0.0, 0.5]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the two chains after synthesis"

[[allow]]
what = "unread_input"
names = ["in_epoch"]
reason = "in_epoch is read only by the assertion that checks every returning word against the set of its take, so synthesis keeps the pin and drops its load"

[[extra_bench]]
top = "txf_sc_tb"
files = ["build/eco/tb/txf_sc_tb.sv"]
plusargs = ["+test=registers", "+test=traffic +round_trip=15", "+test=traffic +round_trip=2"]

# The partition is placed eight times in the frozen top, which is not rebuilt, so its outline, pin
# shapes and pin order must stay exactly as signed off. Every placed cell keeps its place and the
# clock tree is not touched: the change is built from spare cells and new cells in free sites. The
# start is the frozen routed partition with the nets renamed that share a cell's name, which a
# Verilog reader takes for one object; nothing else differs from build/txf_sc/9_final.odb.
[frozen]
start = "build/txf_sc_eco/0_start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M6", "M7", "M8", "M9"]
reason = "the late change lands on the signed-off partition with the top untouched: outline, pins and pin order fix the partition's place in the top, the placement and clock tree hold every cell outside the change, and new and rerouted nets stay on the partition's signal layers M2 to M5, so that the layers above, which belong to the top, stay empty; M1 is not held, because every new cell's pins take new vias to M2"

# the change leaves latency and line rate as they were
[[goal]]
figure = "bench_min_latency_cycles"
min = 138

[[goal]]
figure = "bench_max_latency_cycles"
max = 138

[[goal]]
figure = "bench_sc_line_gbps"
min = 128.0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

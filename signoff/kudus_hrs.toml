include = "signoff/kudus_hrs.limits.toml"
design = "design.json"

# The layout that the checks read: the ECO's block, which is signed off. The base flow's routed
# block is judged with -D layout=base/6_final, and CI reads the placed one (base/3_place).
[vars]
layout = "eco/6_final"

# About 120,000 placed cells, flat: every tool gets four times its usual time.
patience = 4

# TERM WALKER RATE
# One candidate a cycle while up to four cursors advance together on full blocks, 4/k for k
# cursors beyond that (Kudus-HRS specification, Term walker). The walker run measures every k
# from 1 to 8 on the walker_rates case. Its figures carry three decimals, so the bounds at k = 6
# and 7 are 4/k cut to three decimals.
[[goal]]
figure = "bench_walker_candidates_per_cycle_k1"
min = 1.0

[[goal]]
figure = "bench_walker_candidates_per_cycle_k2"
min = 1.0

[[goal]]
figure = "bench_walker_candidates_per_cycle_k3"
min = 1.0

[[goal]]
figure = "bench_walker_candidates_per_cycle_k4"
min = 1.0

[[goal]]
figure = "bench_walker_candidates_per_cycle_k5"
min = 0.8

[[goal]]
figure = "bench_walker_candidates_per_cycle_k6"
min = 0.666

[[goal]]
figure = "bench_walker_candidates_per_cycle_k7"
min = 0.571

[[goal]]
figure = "bench_walker_candidates_per_cycle_k8"
min = 0.5

# WALKER BENCH
# Rates from an empty start and after a hold with full cursors, for one to eight cursors, and
# the time of skipped blocks against a twin walk that cannot skip them. Signoff does not collect
# an extra bench's figures, so no goal can read them, and each run fails on its own when a figure
# misses its target.
[[extra_bench]]
top = "kudus_hrs_walker_tb"
files = ["tb/kudus_hrs_axi_memory.sv", "tb/kudus_hrs_stream_source.sv", "tb/kudus_hrs_walker_tb.sv"]
plusargs = ["+test=rate", "+test=resume", "+test=skip", "+test=phases"]
timescale = "1ns/1ps"

[files]
synth = "build/flow/results/asap7/kudus_hrs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kudus_hrs/$layout.odb"
gds = "build/flow/results/asap7/kudus_hrs/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/kudus_hrs_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/kudus_hrs_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after synthesis, and the chains are stitched by placement"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is one 256-byte embedding of eight 32-byte INCR beats, so the address is 256-byte aligned and the burst fields are fixed"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "beats are counted by the read's ID and the fixed burst length, so rlast is not used"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[22]", "m_axis_tdata[23]"]
reason = "result stream bits 23 and 22 are zero in every beat kind (entry, trailer and status)"

# COMMITTED HAND-OFF VIEWS
# Written by make views (flow/views.tcl, scripts/views_sdc.tcl) from the signed-off block and
# committed under views/; each must equal the one that the same make run has just built.
[[rebuilt]]
committed = "views/kudus_hrs.lef"
built = "build/views/kudus_hrs.lef"

[[rebuilt]]
committed = "views/kudus_hrs_slow.lib"
built = "build/views/kudus_hrs_slow.lib"

[[rebuilt]]
committed = "views/kudus_hrs_fast.lib"
built = "build/views/kudus_hrs_fast.lib"

[[rebuilt]]
committed = "views/kudus_hrs_func.sdc"
built = "build/views/kudus_hrs_func.sdc"

[[rebuilt]]
committed = "views/kudus_hrs_scan_shift.sdc"
built = "build/views/kudus_hrs_scan_shift.sdc"

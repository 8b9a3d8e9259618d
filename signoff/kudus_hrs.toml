include = "signoff/kudus_hrs.limits.toml"
design = "design.json"

# About 120,000 placed cells, flat: every tool gets four times its usual time.
patience = 4

[files]
synth = "build/flow/results/asap7/kudus_hrs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kudus_hrs/base/6_final.odb"
gds = "build/flow/results/asap7/kudus_hrs/base/6_final.gds"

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

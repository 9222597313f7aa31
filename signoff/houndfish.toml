include = "signoff/houndfish.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/houndfish/base/1_2_yosys.v"
odb = "build/flow/results/asap7/houndfish/base/6_final.odb"
gds = "build/flow/results/asap7/houndfish/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/houndfish.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/houndfish.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

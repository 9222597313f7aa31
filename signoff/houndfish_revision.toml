include = "signoff/houndfish.limits.toml"
design = "build/revision/design.json"
name = "houndfish-revision"
patience = 4

# The 1.12 GHz revision: the signed-off base after threshold voltage swaps,
# buffers and sizing on at most 4% of its instances, with rclk and pclk at
# 892.9 ps and 1,785.7 ps. make revision builds it, with the clock periods
# patched into a copy of the SDC and design.json (eco/revision.patch).
related_clocks = [["rclk", "pclk"]]

[files]
synth = "build/flow/results/asap7/houndfish/base/1_2_yosys.v"
odb = "build/flow/results/asap7/houndfish/revision/6_final.odb"
gds = "build/flow/results/asap7/houndfish/revision/6_final.gds"

# Function, pins, outline and the clock tree stay as the base has them.
[frozen]
start = "build/flow/results/asap7/houndfish/eco/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 0.892857
uncertainty_ns = [0.008, 0.027778]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 1.785714
uncertainty_ns = [0.008, 0.055556]

# Feed points stand for the supply bumps, one net's bumps on a 50 um pitch and
# the other's offset by half a pitch in both directions. A bump is a 16 um pad,
# so it feeds every strap of its net within 8 um of its centre, at three points
# along each strap.
[power]
sources.VDD = [
    ["M9", 28.752, 19.0], ["M9", 28.752, 25.0], ["M9", 28.752, 31.0], ["M9", 17.952, 19.0],
    ["M9", 17.952, 25.0], ["M9", 17.952, 31.0], ["M9", 28.752, 69.0], ["M9", 28.752, 75.0],
    ["M9", 28.752, 81.0], ["M9", 17.952, 69.0], ["M9", 17.952, 75.0], ["M9", 17.952, 81.0],
    ["M9", 28.752, 119.0], ["M9", 28.752, 125.0], ["M9", 28.752, 131.0], ["M9", 17.952, 119.0],
    ["M9", 17.952, 125.0], ["M9", 17.952, 131.0], ["M9", 82.752, 19.0], ["M9", 82.752, 25.0],
    ["M9", 82.752, 31.0], ["M9", 71.952, 19.0], ["M9", 71.952, 25.0], ["M9", 71.952, 31.0],
    ["M9", 82.752, 69.0], ["M9", 82.752, 75.0], ["M9", 82.752, 81.0], ["M9", 71.952, 69.0],
    ["M9", 71.952, 75.0], ["M9", 71.952, 81.0], ["M9", 82.752, 119.0], ["M9", 82.752, 125.0],
    ["M9", 82.752, 131.0], ["M9", 71.952, 119.0], ["M9", 71.952, 125.0], ["M9", 71.952, 131.0],
    ["M9", 125.952, 19.0], ["M9", 125.952, 25.0], ["M9", 125.952, 31.0], ["M9", 125.952, 69.0],
    ["M9", 125.952, 75.0], ["M9", 125.952, 81.0], ["M9", 125.952, 119.0], ["M9", 125.952, 125.0],
    ["M9", 125.952, 131.0], ["M9", 179.952, 19.0], ["M9", 179.952, 25.0], ["M9", 179.952, 31.0],
    ["M9", 169.152, 19.0], ["M9", 169.152, 25.0], ["M9", 169.152, 31.0], ["M9", 179.952, 69.0],
    ["M9", 179.952, 75.0], ["M9", 179.952, 81.0], ["M9", 169.152, 69.0], ["M9", 169.152, 75.0],
    ["M9", 169.152, 81.0], ["M9", 179.952, 119.0], ["M9", 179.952, 125.0], ["M9", 179.952, 131.0],
    ["M9", 169.152, 119.0], ["M9", 169.152, 125.0], ["M9", 169.152, 131.0],
]
sources.VSS = [
    ["M9", 47.952, 44.0], ["M9", 47.952, 50.0], ["M9", 47.952, 56.0], ["M9", 47.952, 94.0],
    ["M9", 47.952, 100.0], ["M9", 47.952, 106.0], ["M9", 47.952, 144.0], ["M9", 47.952, 150.0],
    ["M9", 47.952, 156.0], ["M9", 101.952, 44.0], ["M9", 101.952, 50.0], ["M9", 101.952, 56.0],
    ["M9", 101.952, 94.0], ["M9", 101.952, 100.0], ["M9", 101.952, 106.0], ["M9", 101.952, 144.0],
    ["M9", 101.952, 150.0], ["M9", 101.952, 156.0], ["M9", 155.952, 44.0], ["M9", 155.952, 50.0],
    ["M9", 155.952, 56.0], ["M9", 145.152, 44.0], ["M9", 145.152, 50.0], ["M9", 145.152, 56.0],
    ["M9", 155.952, 94.0], ["M9", 155.952, 100.0], ["M9", 155.952, 106.0], ["M9", 145.152, 94.0],
    ["M9", 145.152, 100.0], ["M9", 145.152, 106.0], ["M9", 155.952, 144.0], ["M9", 155.952, 150.0],
    ["M9", 155.952, 156.0], ["M9", 145.152, 144.0], ["M9", 145.152, 150.0], ["M9", 145.152, 156.0],
]

[[mode]]
name = "func"
sdc = ["build/revision/constraints/houndfish.sdc"]

[[mode]]
name = "shift"
sdc = ["build/revision/constraints/houndfish.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register port answers only OKAY (00) and SLVERR (10), so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are word aligned and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]",
    "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]",
    "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]",
    "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "no writable register field lies above bit 13 (PIN tid, bits 13:8), and unlisted bits ignore writes, so bytes 2 and 3 of a write are never stored"

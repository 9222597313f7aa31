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

# Function and register names are held by logic, the abutment pins by
# ports, pins and pin_order, die and core by outline, and the tree's cells,
# places and sinks by clock_tree. placement holds every start cell where it
# stands, the register files too, because the revision's ECO only swaps
# threshold voltages. V7 to M9 carry only the supply, so the grid there is
# compared wire for wire. Its rails and straps on M1 to M7 share layers with
# signal wires, and are left to the grid and drop checks.
[frozen]
start = "build/flow/results/asap7/houndfish/eco/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]

# own targets
# The locked limits come first, and for each clock the first entry that
# matches binds, so their base periods would be the only bound on rclk and
# pclk. The revision's periods and its change budget are goals instead.
[[goal]]
figure = "period_rclk_ns"
max = 0.892857

[[goal]]
figure = "period_pclk_ns"
max = 1.785714

# changed instances, in percent of the base's placed cells
[[goal]]
figure = "changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4

# Feed points stand for the supply bumps, one net's bumps on a 50 um pitch and
# the other's offset by half a pitch in both directions. A bump is a 16 um pad,
# so it feeds every strap of its net within 8 um of its centre, at three points
# along each strap. The points are printed by scripts/bump_sources.tcl from the
# M9 straps of the floorplan.
[power]
sources.VDD = [
    ["M9", 18.752, 19.0], ["M9", 18.752, 25.0], ["M9", 18.752, 31.0], ["M9", 24.352, 19.0],
    ["M9", 24.352, 25.0], ["M9", 24.352, 31.0], ["M9", 29.952, 19.0], ["M9", 29.952, 25.0],
    ["M9", 29.952, 31.0], ["M9", 18.752, 69.0], ["M9", 18.752, 75.0], ["M9", 18.752, 81.0],
    ["M9", 24.352, 69.0], ["M9", 24.352, 75.0], ["M9", 24.352, 81.0], ["M9", 29.952, 69.0],
    ["M9", 29.952, 75.0], ["M9", 29.952, 81.0], ["M9", 18.752, 119.0], ["M9", 18.752, 125.0],
    ["M9", 18.752, 131.0], ["M9", 24.352, 119.0], ["M9", 24.352, 125.0], ["M9", 24.352, 131.0],
    ["M9", 29.952, 119.0], ["M9", 29.952, 125.0], ["M9", 29.952, 131.0], ["M9", 69.152, 19.0],
    ["M9", 69.152, 25.0], ["M9", 69.152, 31.0], ["M9", 74.752, 19.0], ["M9", 74.752, 25.0],
    ["M9", 74.752, 31.0], ["M9", 80.352, 19.0], ["M9", 80.352, 25.0], ["M9", 80.352, 31.0],
    ["M9", 69.152, 69.0], ["M9", 69.152, 75.0], ["M9", 69.152, 81.0], ["M9", 74.752, 69.0],
    ["M9", 74.752, 75.0], ["M9", 74.752, 81.0], ["M9", 80.352, 69.0], ["M9", 80.352, 75.0],
    ["M9", 80.352, 81.0], ["M9", 69.152, 119.0], ["M9", 69.152, 125.0], ["M9", 69.152, 131.0],
    ["M9", 74.752, 119.0], ["M9", 74.752, 125.0], ["M9", 74.752, 131.0], ["M9", 80.352, 119.0],
    ["M9", 80.352, 125.0], ["M9", 80.352, 131.0], ["M9", 119.552, 19.0], ["M9", 119.552, 25.0],
    ["M9", 119.552, 31.0], ["M9", 125.152, 19.0], ["M9", 125.152, 25.0], ["M9", 125.152, 31.0],
    ["M9", 130.752, 19.0], ["M9", 130.752, 25.0], ["M9", 130.752, 31.0], ["M9", 119.552, 69.0],
    ["M9", 119.552, 75.0], ["M9", 119.552, 81.0], ["M9", 125.152, 69.0], ["M9", 125.152, 75.0],
    ["M9", 125.152, 81.0], ["M9", 130.752, 69.0], ["M9", 130.752, 75.0], ["M9", 130.752, 81.0],
    ["M9", 119.552, 119.0], ["M9", 119.552, 125.0], ["M9", 119.552, 131.0], ["M9", 125.152, 119.0],
    ["M9", 125.152, 125.0], ["M9", 125.152, 131.0], ["M9", 130.752, 119.0], ["M9", 130.752, 125.0],
    ["M9", 130.752, 131.0], ["M9", 169.952, 19.0], ["M9", 169.952, 25.0], ["M9", 169.952, 31.0],
    ["M9", 175.552, 19.0], ["M9", 175.552, 25.0], ["M9", 175.552, 31.0], ["M9", 181.152, 19.0],
    ["M9", 181.152, 25.0], ["M9", 181.152, 31.0], ["M9", 169.952, 69.0], ["M9", 169.952, 75.0],
    ["M9", 169.952, 81.0], ["M9", 175.552, 69.0], ["M9", 175.552, 75.0], ["M9", 175.552, 81.0],
    ["M9", 181.152, 69.0], ["M9", 181.152, 75.0], ["M9", 181.152, 81.0], ["M9", 169.952, 119.0],
    ["M9", 169.952, 125.0], ["M9", 169.952, 131.0], ["M9", 175.552, 119.0], ["M9", 175.552, 125.0],
    ["M9", 175.552, 131.0], ["M9", 181.152, 119.0], ["M9", 181.152, 125.0], ["M9", 181.152, 131.0],
]
sources.VSS = [
    ["M9", 43.952, 44.0], ["M9", 43.952, 50.0], ["M9", 43.952, 56.0], ["M9", 49.552, 44.0],
    ["M9", 49.552, 50.0], ["M9", 49.552, 56.0], ["M9", 55.152, 44.0], ["M9", 55.152, 50.0],
    ["M9", 55.152, 56.0], ["M9", 43.952, 94.0], ["M9", 43.952, 100.0], ["M9", 43.952, 106.0],
    ["M9", 49.552, 94.0], ["M9", 49.552, 100.0], ["M9", 49.552, 106.0], ["M9", 55.152, 94.0],
    ["M9", 55.152, 100.0], ["M9", 55.152, 106.0], ["M9", 43.952, 144.0], ["M9", 43.952, 150.0],
    ["M9", 43.952, 156.0], ["M9", 49.552, 144.0], ["M9", 49.552, 150.0], ["M9", 49.552, 156.0],
    ["M9", 55.152, 144.0], ["M9", 55.152, 150.0], ["M9", 55.152, 156.0], ["M9", 94.352, 44.0],
    ["M9", 94.352, 50.0], ["M9", 94.352, 56.0], ["M9", 99.952, 44.0], ["M9", 99.952, 50.0],
    ["M9", 99.952, 56.0], ["M9", 105.552, 44.0], ["M9", 105.552, 50.0], ["M9", 105.552, 56.0],
    ["M9", 94.352, 94.0], ["M9", 94.352, 100.0], ["M9", 94.352, 106.0], ["M9", 99.952, 94.0],
    ["M9", 99.952, 100.0], ["M9", 99.952, 106.0], ["M9", 105.552, 94.0], ["M9", 105.552, 100.0],
    ["M9", 105.552, 106.0], ["M9", 94.352, 144.0], ["M9", 94.352, 150.0], ["M9", 94.352, 156.0],
    ["M9", 99.952, 144.0], ["M9", 99.952, 150.0], ["M9", 99.952, 156.0], ["M9", 105.552, 144.0],
    ["M9", 105.552, 150.0], ["M9", 105.552, 156.0], ["M9", 144.752, 44.0], ["M9", 144.752, 50.0],
    ["M9", 144.752, 56.0], ["M9", 150.352, 44.0], ["M9", 150.352, 50.0], ["M9", 150.352, 56.0],
    ["M9", 155.952, 44.0], ["M9", 155.952, 50.0], ["M9", 155.952, 56.0], ["M9", 144.752, 94.0],
    ["M9", 144.752, 100.0], ["M9", 144.752, 106.0], ["M9", 150.352, 94.0], ["M9", 150.352, 100.0],
    ["M9", 150.352, 106.0], ["M9", 155.952, 94.0], ["M9", 155.952, 100.0], ["M9", 155.952, 106.0],
    ["M9", 144.752, 144.0], ["M9", 144.752, 150.0], ["M9", 144.752, 156.0], ["M9", 150.352, 144.0],
    ["M9", 150.352, 150.0], ["M9", 150.352, 156.0], ["M9", 155.952, 144.0], ["M9", 155.952, 150.0],
    ["M9", 155.952, 156.0],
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

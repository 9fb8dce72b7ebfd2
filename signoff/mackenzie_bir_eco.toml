include = "signoff/mackenzie_bir.limits.toml"
name = "mackenzie_bir_eco"
design = "build/eco/design.json"
patience = 3

# The ECO of release 1.3 on release 1.2's routed database: the patched RTL,
# testbench and model are copies under build/eco/src (make eco-src).
[files]
synth = "build/eco/synth/mackenzie_bir.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/macros/bir_inject_pkg.sv", "build/eco/src/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/src/tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/macros/fakeregfile_64x64.v"]

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["p*_snp_data[54]", "p*_snp_data[55]", "p*_snp_data[56]", "p*_snp_data[57]", "p*_snp_data[58]", "p*_snp_data[59]", "p*_snp_data[60]", "p*_snp_data[61]", "p*_snp_data[62]", "p*_snp_data[63]", "p*_cpl_data[14]", "p*_cpl_data[15]", "ahb_hresp"]
reason = "the interface note fixes these bits: the snoop opcode [57:54] is always 1 (invalidate) and [63:58] zero, completion bits [15:14] are zero, and ahb_hresp is always OKAY"

[[allow]]
what = "unread_input"
names = ["p*_ack_data[8]", "p*_ack_data[9]", "p*_ack_data[10]", "p*_ack_data[11]", "p*_ack_data[12]", "p*_ack_data[13]", "p*_ack_data[14]", "p*_ack_data[15]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "the interface note ignores acknowledgment bits [15:8]; every AHB-Lite access is a 32-bit word access at ahb_haddr[11:2] with ahb_hsize unchecked, and htrans[1] alone tells an active transfer from IDLE or BUSY"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

# FROZEN DATABASE
[frozen]
start = "build/flow/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.3 is a functional ECO on release 1.2's routed database: only the changed logic of the logs may differ"

# ECO BOUNDS
# About 1% of the nets may be routed again.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# POWER
# Release 1.2 gates the sharer-table ways' clocks: 107.5 mW in release 1.1
# and 121.1 mW in release 1.0 under the same workload.
[[goal]]
figure = "power_mw"
max = 90

[power]
workload = "test=workload"
# Bump feed points, generated: python3 flow/bump_sources.py build/floorplan/mackenzie_bir.def --toml signoff/mackenzie_bir.toml
sources.VDD = [
    ["M9", 27.810, 5.070], ["M9", 27.810, 11.070], ["M9", 27.810, 17.070],
    ["M9", 33.210, 5.070], ["M9", 33.210, 11.070], ["M9", 33.210, 17.070],
    ["M9", 38.610, 5.070], ["M9", 38.610, 11.070], ["M9", 38.610, 17.070],
    ["M9", 27.810, 50.070], ["M9", 27.810, 56.070], ["M9", 27.810, 62.070],
    ["M9", 33.210, 50.070], ["M9", 33.210, 56.070], ["M9", 33.210, 62.070],
    ["M9", 38.610, 50.070], ["M9", 38.610, 56.070], ["M9", 38.610, 62.070],
    ["M9", 27.810, 95.070], ["M9", 27.810, 101.070], ["M9", 27.810, 107.070],
    ["M9", 33.210, 95.070], ["M9", 33.210, 101.070], ["M9", 33.210, 107.070],
    ["M9", 38.610, 95.070], ["M9", 38.610, 101.070], ["M9", 38.610, 107.070],
    ["M9", 27.810, 140.070], ["M9", 27.810, 146.070], ["M9", 27.810, 152.070],
    ["M9", 33.210, 140.070], ["M9", 33.210, 146.070], ["M9", 33.210, 152.070],
    ["M9", 38.610, 140.070], ["M9", 38.610, 146.070], ["M9", 38.610, 152.070],
    ["M9", 27.810, 185.070], ["M9", 27.810, 191.070], ["M9", 27.810, 197.070],
    ["M9", 33.210, 185.070], ["M9", 33.210, 191.070], ["M9", 33.210, 197.070],
    ["M9", 38.610, 185.070], ["M9", 38.610, 191.070], ["M9", 38.610, 197.070],
    ["M9", 76.410, 5.070], ["M9", 76.410, 11.070], ["M9", 76.410, 17.070],
    ["M9", 81.810, 5.070], ["M9", 81.810, 11.070], ["M9", 81.810, 17.070],
    ["M9", 87.210, 5.070], ["M9", 87.210, 11.070], ["M9", 87.210, 17.070],
    ["M9", 76.410, 50.070], ["M9", 76.410, 56.070], ["M9", 76.410, 62.070],
    ["M9", 81.810, 50.070], ["M9", 81.810, 56.070], ["M9", 81.810, 62.070],
    ["M9", 87.210, 50.070], ["M9", 87.210, 56.070], ["M9", 87.210, 62.070],
    ["M9", 76.410, 95.070], ["M9", 76.410, 101.070], ["M9", 76.410, 107.070],
    ["M9", 81.810, 95.070], ["M9", 81.810, 101.070], ["M9", 81.810, 107.070],
    ["M9", 87.210, 95.070], ["M9", 87.210, 101.070], ["M9", 87.210, 107.070],
    ["M9", 76.410, 140.070], ["M9", 76.410, 146.070], ["M9", 76.410, 152.070],
    ["M9", 81.810, 140.070], ["M9", 81.810, 146.070], ["M9", 81.810, 152.070],
    ["M9", 87.210, 140.070], ["M9", 87.210, 146.070], ["M9", 87.210, 152.070],
    ["M9", 76.410, 185.070], ["M9", 76.410, 191.070], ["M9", 76.410, 197.070],
    ["M9", 81.810, 185.070], ["M9", 81.810, 191.070], ["M9", 81.810, 197.070],
    ["M9", 87.210, 185.070], ["M9", 87.210, 191.070], ["M9", 87.210, 197.070],
    ["M9", 119.610, 5.070], ["M9", 119.610, 11.070], ["M9", 119.610, 17.070],
    ["M9", 125.010, 5.070], ["M9", 125.010, 11.070], ["M9", 125.010, 17.070],
    ["M9", 130.410, 5.070], ["M9", 130.410, 11.070], ["M9", 130.410, 17.070],
    ["M9", 119.610, 50.070], ["M9", 119.610, 56.070], ["M9", 119.610, 62.070],
    ["M9", 125.010, 50.070], ["M9", 125.010, 56.070], ["M9", 125.010, 62.070],
    ["M9", 130.410, 50.070], ["M9", 130.410, 56.070], ["M9", 130.410, 62.070],
    ["M9", 119.610, 95.070], ["M9", 119.610, 101.070], ["M9", 119.610, 107.070],
    ["M9", 125.010, 95.070], ["M9", 125.010, 101.070], ["M9", 125.010, 107.070],
    ["M9", 130.410, 95.070], ["M9", 130.410, 101.070], ["M9", 130.410, 107.070],
    ["M9", 119.610, 140.070], ["M9", 119.610, 146.070], ["M9", 119.610, 152.070],
    ["M9", 125.010, 140.070], ["M9", 125.010, 146.070], ["M9", 125.010, 152.070],
    ["M9", 130.410, 140.070], ["M9", 130.410, 146.070], ["M9", 130.410, 152.070],
    ["M9", 119.610, 185.070], ["M9", 119.610, 191.070], ["M9", 119.610, 197.070],
    ["M9", 125.010, 185.070], ["M9", 125.010, 191.070], ["M9", 125.010, 197.070],
    ["M9", 130.410, 185.070], ["M9", 130.410, 191.070], ["M9", 130.410, 197.070],
    ["M9", 162.810, 5.070], ["M9", 162.810, 11.070], ["M9", 162.810, 17.070],
    ["M9", 168.210, 5.070], ["M9", 168.210, 11.070], ["M9", 168.210, 17.070],
    ["M9", 173.610, 5.070], ["M9", 173.610, 11.070], ["M9", 173.610, 17.070],
    ["M9", 162.810, 50.070], ["M9", 162.810, 56.070], ["M9", 162.810, 62.070],
    ["M9", 168.210, 50.070], ["M9", 168.210, 56.070], ["M9", 168.210, 62.070],
    ["M9", 173.610, 50.070], ["M9", 173.610, 56.070], ["M9", 173.610, 62.070],
    ["M9", 162.810, 95.070], ["M9", 162.810, 101.070], ["M9", 162.810, 107.070],
    ["M9", 168.210, 95.070], ["M9", 168.210, 101.070], ["M9", 168.210, 107.070],
    ["M9", 173.610, 95.070], ["M9", 173.610, 101.070], ["M9", 173.610, 107.070],
    ["M9", 162.810, 140.070], ["M9", 162.810, 146.070], ["M9", 162.810, 152.070],
    ["M9", 168.210, 140.070], ["M9", 168.210, 146.070], ["M9", 168.210, 152.070],
    ["M9", 173.610, 140.070], ["M9", 173.610, 146.070], ["M9", 173.610, 152.070],
    ["M9", 162.810, 185.070], ["M9", 162.810, 191.070], ["M9", 162.810, 197.070],
    ["M9", 168.210, 185.070], ["M9", 168.210, 191.070], ["M9", 168.210, 197.070],
    ["M9", 173.610, 185.070], ["M9", 173.610, 191.070], ["M9", 173.610, 197.070],
]
sources.VSS = [
    ["M9", 8.910, 27.570], ["M9", 8.910, 33.570], ["M9", 8.910, 39.570],
    ["M9", 14.310, 27.570], ["M9", 14.310, 33.570], ["M9", 14.310, 39.570],
    ["M9", 19.710, 27.570], ["M9", 19.710, 33.570], ["M9", 19.710, 39.570],
    ["M9", 8.910, 72.570], ["M9", 8.910, 78.570], ["M9", 8.910, 84.570],
    ["M9", 14.310, 72.570], ["M9", 14.310, 78.570], ["M9", 14.310, 84.570],
    ["M9", 19.710, 72.570], ["M9", 19.710, 78.570], ["M9", 19.710, 84.570],
    ["M9", 8.910, 117.570], ["M9", 8.910, 123.570], ["M9", 8.910, 129.570],
    ["M9", 14.310, 117.570], ["M9", 14.310, 123.570], ["M9", 14.310, 129.570],
    ["M9", 19.710, 117.570], ["M9", 19.710, 123.570], ["M9", 19.710, 129.570],
    ["M9", 8.910, 162.570], ["M9", 8.910, 168.570], ["M9", 8.910, 174.570],
    ["M9", 14.310, 162.570], ["M9", 14.310, 168.570], ["M9", 14.310, 174.570],
    ["M9", 19.710, 162.570], ["M9", 19.710, 168.570], ["M9", 19.710, 174.570],
    ["M9", 8.910, 207.570], ["M9", 8.910, 213.570], ["M9", 8.910, 219.570],
    ["M9", 14.310, 207.570], ["M9", 14.310, 213.570], ["M9", 14.310, 219.570],
    ["M9", 19.710, 207.570], ["M9", 19.710, 213.570], ["M9", 19.710, 219.570],
    ["M9", 52.110, 27.570], ["M9", 52.110, 33.570], ["M9", 52.110, 39.570],
    ["M9", 57.510, 27.570], ["M9", 57.510, 33.570], ["M9", 57.510, 39.570],
    ["M9", 62.910, 27.570], ["M9", 62.910, 33.570], ["M9", 62.910, 39.570],
    ["M9", 52.110, 72.570], ["M9", 52.110, 78.570], ["M9", 52.110, 84.570],
    ["M9", 57.510, 72.570], ["M9", 57.510, 78.570], ["M9", 57.510, 84.570],
    ["M9", 62.910, 72.570], ["M9", 62.910, 78.570], ["M9", 62.910, 84.570],
    ["M9", 52.110, 117.570], ["M9", 52.110, 123.570], ["M9", 52.110, 129.570],
    ["M9", 57.510, 117.570], ["M9", 57.510, 123.570], ["M9", 57.510, 129.570],
    ["M9", 62.910, 117.570], ["M9", 62.910, 123.570], ["M9", 62.910, 129.570],
    ["M9", 52.110, 162.570], ["M9", 52.110, 168.570], ["M9", 52.110, 174.570],
    ["M9", 57.510, 162.570], ["M9", 57.510, 168.570], ["M9", 57.510, 174.570],
    ["M9", 62.910, 162.570], ["M9", 62.910, 168.570], ["M9", 62.910, 174.570],
    ["M9", 52.110, 207.570], ["M9", 52.110, 213.570], ["M9", 52.110, 219.570],
    ["M9", 57.510, 207.570], ["M9", 57.510, 213.570], ["M9", 57.510, 219.570],
    ["M9", 62.910, 207.570], ["M9", 62.910, 213.570], ["M9", 62.910, 219.570],
    ["M9", 95.310, 27.570], ["M9", 95.310, 33.570], ["M9", 95.310, 39.570],
    ["M9", 100.710, 27.570], ["M9", 100.710, 33.570], ["M9", 100.710, 39.570],
    ["M9", 106.110, 27.570], ["M9", 106.110, 33.570], ["M9", 106.110, 39.570],
    ["M9", 95.310, 72.570], ["M9", 95.310, 78.570], ["M9", 95.310, 84.570],
    ["M9", 100.710, 72.570], ["M9", 100.710, 78.570], ["M9", 100.710, 84.570],
    ["M9", 106.110, 72.570], ["M9", 106.110, 78.570], ["M9", 106.110, 84.570],
    ["M9", 95.310, 117.570], ["M9", 95.310, 123.570], ["M9", 95.310, 129.570],
    ["M9", 100.710, 117.570], ["M9", 100.710, 123.570], ["M9", 100.710, 129.570],
    ["M9", 106.110, 117.570], ["M9", 106.110, 123.570], ["M9", 106.110, 129.570],
    ["M9", 95.310, 162.570], ["M9", 95.310, 168.570], ["M9", 95.310, 174.570],
    ["M9", 100.710, 162.570], ["M9", 100.710, 168.570], ["M9", 100.710, 174.570],
    ["M9", 106.110, 162.570], ["M9", 106.110, 168.570], ["M9", 106.110, 174.570],
    ["M9", 95.310, 207.570], ["M9", 95.310, 213.570], ["M9", 95.310, 219.570],
    ["M9", 100.710, 207.570], ["M9", 100.710, 213.570], ["M9", 100.710, 219.570],
    ["M9", 106.110, 207.570], ["M9", 106.110, 213.570], ["M9", 106.110, 219.570],
    ["M9", 143.910, 27.570], ["M9", 143.910, 33.570], ["M9", 143.910, 39.570],
    ["M9", 149.310, 27.570], ["M9", 149.310, 33.570], ["M9", 149.310, 39.570],
    ["M9", 154.710, 27.570], ["M9", 154.710, 33.570], ["M9", 154.710, 39.570],
    ["M9", 143.910, 72.570], ["M9", 143.910, 78.570], ["M9", 143.910, 84.570],
    ["M9", 149.310, 72.570], ["M9", 149.310, 78.570], ["M9", 149.310, 84.570],
    ["M9", 154.710, 72.570], ["M9", 154.710, 78.570], ["M9", 154.710, 84.570],
    ["M9", 143.910, 117.570], ["M9", 143.910, 123.570], ["M9", 143.910, 129.570],
    ["M9", 149.310, 117.570], ["M9", 149.310, 123.570], ["M9", 149.310, 129.570],
    ["M9", 154.710, 117.570], ["M9", 154.710, 123.570], ["M9", 154.710, 129.570],
    ["M9", 143.910, 162.570], ["M9", 143.910, 168.570], ["M9", 143.910, 174.570],
    ["M9", 149.310, 162.570], ["M9", 149.310, 168.570], ["M9", 149.310, 174.570],
    ["M9", 154.710, 162.570], ["M9", 154.710, 168.570], ["M9", 154.710, 174.570],
    ["M9", 143.910, 207.570], ["M9", 143.910, 213.570], ["M9", 143.910, 219.570],
    ["M9", 149.310, 207.570], ["M9", 149.310, 213.570], ["M9", 149.310, 219.570],
    ["M9", 154.710, 207.570], ["M9", 154.710, 213.570], ["M9", 154.710, 219.570],
]

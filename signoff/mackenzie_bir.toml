include = "signoff/mackenzie_bir.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mackenzie_bir.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
model = ["tb/macros/bir_inject_pkg.sv", "tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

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

# POWER
[power]
workload = "test=workload"

# Probe partition sign-off

include = "signoff/sjp_partition.limits.toml"
design = "designs/sjp_partition.json"

[files]
synth = "build/sjp_partition/1_synth.v"
def = "build/sjp_partition/6_final.def"
gds = "build/sjp_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sjp_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sjp_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# Spine hops, registered on both sides, 20% of the period outside
[[timing.port]]
name = ["reset_in", "cfg_*", "col_*", "wr_*", "res_*", "ready_out"]
modes = ["func"]
input_ns = [0.0, 0.188]
output_ns = [0.0, 0.188]

# Scan ports and the shift mode, half the period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# Probe engine top sign-off

include = "signoff/sjp_top.limits.toml"
design = "designs/sjp_top.json"
patience = 3

[files]
synth = "build/sjp_top/1_synth.v"
def = "build/sjp_top/6_final.def"
gds = "build/sjp_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sjp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sjp_top.shift.sdc"]

# Bucket memory, inside each partition
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# Hardened partition, placed four times
[[macro]]
name = "sjp_partition"
lef = "build/sjp_partition/abstract/sjp_partition.lef"
gds = "build/sjp_partition/6_final.gds"
lib = { slow = "build/sjp_partition/abstract/sjp_partition_slow.lib", typical = "build/sjp_partition/abstract/sjp_partition_typical.lib", fast = "build/sjp_partition/abstract/sjp_partition_fast.lib" }

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously; u_reset.u_reset_sync and u_apb.u_preset_sync synchronize assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the reset synchronizers are not scanned and stay in place while the tester shifts with both resets released"

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "four-phase request into u_control.u_request_sync, acted on only after it was seen low"

[[crossing]]
scheme = "qualified"
from = ["u_apb.command_*"]
reason = "held from before the request rises until the acknowledge returns, and taken under the synchronized request"

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge", "u_reset.engine_ready", "u_ingress.idle"]
reason = "acknowledge of the four-phase handshake, and the STATUS flags ready and idle"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data"]
reason = "held while the acknowledge is high, and taken into apb_prdata under the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# Bump model: a 16 um pad on every second M9 strap of each net, rows
# 43.2 um apart, each pad taken as three points along its strap
[power]
sources.VDD = [
  ["M9", 17.88, 14.6], ["M9", 17.88, 21.6], ["M9", 17.88, 28.6], ["M9", 17.88, 57.8], ["M9", 17.88, 64.8], ["M9", 17.88, 71.8], ["M9", 17.88, 101.0], ["M9", 17.88, 108.0], ["M9", 17.88, 115.0], ["M9", 17.88, 144.2], ["M9", 17.88, 151.2], ["M9", 17.88, 158.2], ["M9", 17.88, 187.4], ["M9", 17.88, 194.4], ["M9", 17.88, 201.4], ["M9", 17.88, 230.6], ["M9", 17.88, 237.6], ["M9", 17.88, 244.6], ["M9", 17.88, 273.8], ["M9", 17.88, 280.8], ["M9", 17.88, 287.8], ["M9", 17.88, 317.0], ["M9", 17.88, 324.0], ["M9", 17.88, 331.0], ["M9", 17.88, 360.2], ["M9", 17.88, 367.2], ["M9", 17.88, 374.2],
  ["M9", 61.08, 14.6], ["M9", 61.08, 21.6], ["M9", 61.08, 28.6], ["M9", 61.08, 57.8], ["M9", 61.08, 64.8], ["M9", 61.08, 71.8], ["M9", 61.08, 101.0], ["M9", 61.08, 108.0], ["M9", 61.08, 115.0], ["M9", 61.08, 144.2], ["M9", 61.08, 151.2], ["M9", 61.08, 158.2], ["M9", 61.08, 187.4], ["M9", 61.08, 194.4], ["M9", 61.08, 201.4], ["M9", 61.08, 230.6], ["M9", 61.08, 237.6], ["M9", 61.08, 244.6], ["M9", 61.08, 273.8], ["M9", 61.08, 280.8], ["M9", 61.08, 287.8], ["M9", 61.08, 317.0], ["M9", 61.08, 324.0], ["M9", 61.08, 331.0], ["M9", 61.08, 360.2], ["M9", 61.08, 367.2], ["M9", 61.08, 374.2],
  ["M9", 104.28, 14.6], ["M9", 104.28, 21.6], ["M9", 104.28, 28.6], ["M9", 104.28, 57.8], ["M9", 104.28, 64.8], ["M9", 104.28, 71.8], ["M9", 104.28, 101.0], ["M9", 104.28, 108.0], ["M9", 104.28, 115.0], ["M9", 104.28, 144.2], ["M9", 104.28, 151.2], ["M9", 104.28, 158.2], ["M9", 104.28, 187.4], ["M9", 104.28, 194.4], ["M9", 104.28, 201.4], ["M9", 104.28, 230.6], ["M9", 104.28, 237.6], ["M9", 104.28, 244.6], ["M9", 104.28, 273.8], ["M9", 104.28, 280.8], ["M9", 104.28, 287.8], ["M9", 104.28, 317.0], ["M9", 104.28, 324.0], ["M9", 104.28, 331.0], ["M9", 104.28, 360.2], ["M9", 104.28, 367.2], ["M9", 104.28, 374.2],
  ["M9", 147.48, 14.6], ["M9", 147.48, 21.6], ["M9", 147.48, 28.6], ["M9", 147.48, 57.8], ["M9", 147.48, 64.8], ["M9", 147.48, 71.8], ["M9", 147.48, 101.0], ["M9", 147.48, 108.0], ["M9", 147.48, 115.0], ["M9", 147.48, 144.2], ["M9", 147.48, 151.2], ["M9", 147.48, 158.2], ["M9", 147.48, 187.4], ["M9", 147.48, 194.4], ["M9", 147.48, 201.4], ["M9", 147.48, 230.6], ["M9", 147.48, 237.6], ["M9", 147.48, 244.6], ["M9", 147.48, 273.8], ["M9", 147.48, 280.8], ["M9", 147.48, 287.8], ["M9", 147.48, 317.0], ["M9", 147.48, 324.0], ["M9", 147.48, 331.0], ["M9", 147.48, 360.2], ["M9", 147.48, 367.2], ["M9", 147.48, 374.2],
  ["M9", 190.68, 14.6], ["M9", 190.68, 21.6], ["M9", 190.68, 28.6], ["M9", 190.68, 57.8], ["M9", 190.68, 64.8], ["M9", 190.68, 71.8], ["M9", 190.68, 101.0], ["M9", 190.68, 108.0], ["M9", 190.68, 115.0], ["M9", 190.68, 144.2], ["M9", 190.68, 151.2], ["M9", 190.68, 158.2], ["M9", 190.68, 187.4], ["M9", 190.68, 194.4], ["M9", 190.68, 201.4], ["M9", 190.68, 230.6], ["M9", 190.68, 237.6], ["M9", 190.68, 244.6], ["M9", 190.68, 273.8], ["M9", 190.68, 280.8], ["M9", 190.68, 287.8], ["M9", 190.68, 317.0], ["M9", 190.68, 324.0], ["M9", 190.68, 331.0], ["M9", 190.68, 360.2], ["M9", 190.68, 367.2], ["M9", 190.68, 374.2],
  ["M9", 233.88, 14.6], ["M9", 233.88, 21.6], ["M9", 233.88, 28.6], ["M9", 233.88, 57.8], ["M9", 233.88, 64.8], ["M9", 233.88, 71.8], ["M9", 233.88, 101.0], ["M9", 233.88, 108.0], ["M9", 233.88, 115.0], ["M9", 233.88, 144.2], ["M9", 233.88, 151.2], ["M9", 233.88, 158.2], ["M9", 233.88, 187.4], ["M9", 233.88, 194.4], ["M9", 233.88, 201.4], ["M9", 233.88, 230.6], ["M9", 233.88, 237.6], ["M9", 233.88, 244.6], ["M9", 233.88, 273.8], ["M9", 233.88, 280.8], ["M9", 233.88, 287.8], ["M9", 233.88, 317.0], ["M9", 233.88, 324.0], ["M9", 233.88, 331.0], ["M9", 233.88, 360.2], ["M9", 233.88, 367.2], ["M9", 233.88, 374.2],
  ["M9", 277.08, 14.6], ["M9", 277.08, 21.6], ["M9", 277.08, 28.6], ["M9", 277.08, 57.8], ["M9", 277.08, 64.8], ["M9", 277.08, 71.8], ["M9", 277.08, 101.0], ["M9", 277.08, 108.0], ["M9", 277.08, 115.0], ["M9", 277.08, 144.2], ["M9", 277.08, 151.2], ["M9", 277.08, 158.2], ["M9", 277.08, 187.4], ["M9", 277.08, 194.4], ["M9", 277.08, 201.4], ["M9", 277.08, 230.6], ["M9", 277.08, 237.6], ["M9", 277.08, 244.6], ["M9", 277.08, 273.8], ["M9", 277.08, 280.8], ["M9", 277.08, 287.8], ["M9", 277.08, 317.0], ["M9", 277.08, 324.0], ["M9", 277.08, 331.0], ["M9", 277.08, 360.2], ["M9", 277.08, 367.2], ["M9", 277.08, 374.2],
  ["M9", 320.28, 14.6], ["M9", 320.28, 21.6], ["M9", 320.28, 28.6], ["M9", 320.28, 57.8], ["M9", 320.28, 64.8], ["M9", 320.28, 71.8], ["M9", 320.28, 101.0], ["M9", 320.28, 108.0], ["M9", 320.28, 115.0], ["M9", 320.28, 144.2], ["M9", 320.28, 151.2], ["M9", 320.28, 158.2], ["M9", 320.28, 187.4], ["M9", 320.28, 194.4], ["M9", 320.28, 201.4], ["M9", 320.28, 230.6], ["M9", 320.28, 237.6], ["M9", 320.28, 244.6], ["M9", 320.28, 273.8], ["M9", 320.28, 280.8], ["M9", 320.28, 287.8], ["M9", 320.28, 317.0], ["M9", 320.28, 324.0], ["M9", 320.28, 331.0], ["M9", 320.28, 360.2], ["M9", 320.28, 367.2], ["M9", 320.28, 374.2],
  ["M9", 363.48, 14.6], ["M9", 363.48, 21.6], ["M9", 363.48, 28.6], ["M9", 363.48, 57.8], ["M9", 363.48, 64.8], ["M9", 363.48, 71.8], ["M9", 363.48, 101.0], ["M9", 363.48, 108.0], ["M9", 363.48, 115.0], ["M9", 363.48, 144.2], ["M9", 363.48, 151.2], ["M9", 363.48, 158.2], ["M9", 363.48, 187.4], ["M9", 363.48, 194.4], ["M9", 363.48, 201.4], ["M9", 363.48, 230.6], ["M9", 363.48, 237.6], ["M9", 363.48, 244.6], ["M9", 363.48, 273.8], ["M9", 363.48, 280.8], ["M9", 363.48, 287.8], ["M9", 363.48, 317.0], ["M9", 363.48, 324.0], ["M9", 363.48, 331.0], ["M9", 363.48, 360.2], ["M9", 363.48, 367.2], ["M9", 363.48, 374.2],
  ["M9", 406.68, 14.6], ["M9", 406.68, 21.6], ["M9", 406.68, 28.6], ["M9", 406.68, 57.8], ["M9", 406.68, 64.8], ["M9", 406.68, 71.8], ["M9", 406.68, 101.0], ["M9", 406.68, 108.0], ["M9", 406.68, 115.0], ["M9", 406.68, 144.2], ["M9", 406.68, 151.2], ["M9", 406.68, 158.2], ["M9", 406.68, 187.4], ["M9", 406.68, 194.4], ["M9", 406.68, 201.4], ["M9", 406.68, 230.6], ["M9", 406.68, 237.6], ["M9", 406.68, 244.6], ["M9", 406.68, 273.8], ["M9", 406.68, 280.8], ["M9", 406.68, 287.8], ["M9", 406.68, 317.0], ["M9", 406.68, 324.0], ["M9", 406.68, 331.0], ["M9", 406.68, 360.2], ["M9", 406.68, 367.2], ["M9", 406.68, 374.2],
]
sources.VSS = [
  ["M9", 28.68, 14.6], ["M9", 28.68, 21.6], ["M9", 28.68, 28.6], ["M9", 28.68, 57.8], ["M9", 28.68, 64.8], ["M9", 28.68, 71.8], ["M9", 28.68, 101.0], ["M9", 28.68, 108.0], ["M9", 28.68, 115.0], ["M9", 28.68, 144.2], ["M9", 28.68, 151.2], ["M9", 28.68, 158.2], ["M9", 28.68, 187.4], ["M9", 28.68, 194.4], ["M9", 28.68, 201.4], ["M9", 28.68, 230.6], ["M9", 28.68, 237.6], ["M9", 28.68, 244.6], ["M9", 28.68, 273.8], ["M9", 28.68, 280.8], ["M9", 28.68, 287.8], ["M9", 28.68, 317.0], ["M9", 28.68, 324.0], ["M9", 28.68, 331.0], ["M9", 28.68, 360.2], ["M9", 28.68, 367.2], ["M9", 28.68, 374.2],
  ["M9", 71.88, 14.6], ["M9", 71.88, 21.6], ["M9", 71.88, 28.6], ["M9", 71.88, 57.8], ["M9", 71.88, 64.8], ["M9", 71.88, 71.8], ["M9", 71.88, 101.0], ["M9", 71.88, 108.0], ["M9", 71.88, 115.0], ["M9", 71.88, 144.2], ["M9", 71.88, 151.2], ["M9", 71.88, 158.2], ["M9", 71.88, 187.4], ["M9", 71.88, 194.4], ["M9", 71.88, 201.4], ["M9", 71.88, 230.6], ["M9", 71.88, 237.6], ["M9", 71.88, 244.6], ["M9", 71.88, 273.8], ["M9", 71.88, 280.8], ["M9", 71.88, 287.8], ["M9", 71.88, 317.0], ["M9", 71.88, 324.0], ["M9", 71.88, 331.0], ["M9", 71.88, 360.2], ["M9", 71.88, 367.2], ["M9", 71.88, 374.2],
  ["M9", 115.08, 14.6], ["M9", 115.08, 21.6], ["M9", 115.08, 28.6], ["M9", 115.08, 57.8], ["M9", 115.08, 64.8], ["M9", 115.08, 71.8], ["M9", 115.08, 101.0], ["M9", 115.08, 108.0], ["M9", 115.08, 115.0], ["M9", 115.08, 144.2], ["M9", 115.08, 151.2], ["M9", 115.08, 158.2], ["M9", 115.08, 187.4], ["M9", 115.08, 194.4], ["M9", 115.08, 201.4], ["M9", 115.08, 230.6], ["M9", 115.08, 237.6], ["M9", 115.08, 244.6], ["M9", 115.08, 273.8], ["M9", 115.08, 280.8], ["M9", 115.08, 287.8], ["M9", 115.08, 317.0], ["M9", 115.08, 324.0], ["M9", 115.08, 331.0], ["M9", 115.08, 360.2], ["M9", 115.08, 367.2], ["M9", 115.08, 374.2],
  ["M9", 158.28, 14.6], ["M9", 158.28, 21.6], ["M9", 158.28, 28.6], ["M9", 158.28, 57.8], ["M9", 158.28, 64.8], ["M9", 158.28, 71.8], ["M9", 158.28, 101.0], ["M9", 158.28, 108.0], ["M9", 158.28, 115.0], ["M9", 158.28, 144.2], ["M9", 158.28, 151.2], ["M9", 158.28, 158.2], ["M9", 158.28, 187.4], ["M9", 158.28, 194.4], ["M9", 158.28, 201.4], ["M9", 158.28, 230.6], ["M9", 158.28, 237.6], ["M9", 158.28, 244.6], ["M9", 158.28, 273.8], ["M9", 158.28, 280.8], ["M9", 158.28, 287.8], ["M9", 158.28, 317.0], ["M9", 158.28, 324.0], ["M9", 158.28, 331.0], ["M9", 158.28, 360.2], ["M9", 158.28, 367.2], ["M9", 158.28, 374.2],
  ["M9", 201.48, 14.6], ["M9", 201.48, 21.6], ["M9", 201.48, 28.6], ["M9", 201.48, 57.8], ["M9", 201.48, 64.8], ["M9", 201.48, 71.8], ["M9", 201.48, 101.0], ["M9", 201.48, 108.0], ["M9", 201.48, 115.0], ["M9", 201.48, 144.2], ["M9", 201.48, 151.2], ["M9", 201.48, 158.2], ["M9", 201.48, 187.4], ["M9", 201.48, 194.4], ["M9", 201.48, 201.4], ["M9", 201.48, 230.6], ["M9", 201.48, 237.6], ["M9", 201.48, 244.6], ["M9", 201.48, 273.8], ["M9", 201.48, 280.8], ["M9", 201.48, 287.8], ["M9", 201.48, 317.0], ["M9", 201.48, 324.0], ["M9", 201.48, 331.0], ["M9", 201.48, 360.2], ["M9", 201.48, 367.2], ["M9", 201.48, 374.2],
  ["M9", 244.68, 14.6], ["M9", 244.68, 21.6], ["M9", 244.68, 28.6], ["M9", 244.68, 57.8], ["M9", 244.68, 64.8], ["M9", 244.68, 71.8], ["M9", 244.68, 101.0], ["M9", 244.68, 108.0], ["M9", 244.68, 115.0], ["M9", 244.68, 144.2], ["M9", 244.68, 151.2], ["M9", 244.68, 158.2], ["M9", 244.68, 187.4], ["M9", 244.68, 194.4], ["M9", 244.68, 201.4], ["M9", 244.68, 230.6], ["M9", 244.68, 237.6], ["M9", 244.68, 244.6], ["M9", 244.68, 273.8], ["M9", 244.68, 280.8], ["M9", 244.68, 287.8], ["M9", 244.68, 317.0], ["M9", 244.68, 324.0], ["M9", 244.68, 331.0], ["M9", 244.68, 360.2], ["M9", 244.68, 367.2], ["M9", 244.68, 374.2],
  ["M9", 287.88, 14.6], ["M9", 287.88, 21.6], ["M9", 287.88, 28.6], ["M9", 287.88, 57.8], ["M9", 287.88, 64.8], ["M9", 287.88, 71.8], ["M9", 287.88, 101.0], ["M9", 287.88, 108.0], ["M9", 287.88, 115.0], ["M9", 287.88, 144.2], ["M9", 287.88, 151.2], ["M9", 287.88, 158.2], ["M9", 287.88, 187.4], ["M9", 287.88, 194.4], ["M9", 287.88, 201.4], ["M9", 287.88, 230.6], ["M9", 287.88, 237.6], ["M9", 287.88, 244.6], ["M9", 287.88, 273.8], ["M9", 287.88, 280.8], ["M9", 287.88, 287.8], ["M9", 287.88, 317.0], ["M9", 287.88, 324.0], ["M9", 287.88, 331.0], ["M9", 287.88, 360.2], ["M9", 287.88, 367.2], ["M9", 287.88, 374.2],
  ["M9", 331.08, 14.6], ["M9", 331.08, 21.6], ["M9", 331.08, 28.6], ["M9", 331.08, 57.8], ["M9", 331.08, 64.8], ["M9", 331.08, 71.8], ["M9", 331.08, 101.0], ["M9", 331.08, 108.0], ["M9", 331.08, 115.0], ["M9", 331.08, 144.2], ["M9", 331.08, 151.2], ["M9", 331.08, 158.2], ["M9", 331.08, 187.4], ["M9", 331.08, 194.4], ["M9", 331.08, 201.4], ["M9", 331.08, 230.6], ["M9", 331.08, 237.6], ["M9", 331.08, 244.6], ["M9", 331.08, 273.8], ["M9", 331.08, 280.8], ["M9", 331.08, 287.8], ["M9", 331.08, 317.0], ["M9", 331.08, 324.0], ["M9", 331.08, 331.0], ["M9", 331.08, 360.2], ["M9", 331.08, 367.2], ["M9", 331.08, 374.2],
  ["M9", 374.28, 14.6], ["M9", 374.28, 21.6], ["M9", 374.28, 28.6], ["M9", 374.28, 57.8], ["M9", 374.28, 64.8], ["M9", 374.28, 71.8], ["M9", 374.28, 101.0], ["M9", 374.28, 108.0], ["M9", 374.28, 115.0], ["M9", 374.28, 144.2], ["M9", 374.28, 151.2], ["M9", 374.28, 158.2], ["M9", 374.28, 187.4], ["M9", 374.28, 194.4], ["M9", 374.28, 201.4], ["M9", 374.28, 230.6], ["M9", 374.28, 237.6], ["M9", 374.28, 244.6], ["M9", 374.28, 273.8], ["M9", 374.28, 280.8], ["M9", 374.28, 287.8], ["M9", 374.28, 317.0], ["M9", 374.28, 324.0], ["M9", 374.28, 331.0], ["M9", 374.28, 360.2], ["M9", 374.28, 367.2], ["M9", 374.28, 374.2],
  ["M9", 417.48, 14.6], ["M9", 417.48, 21.6], ["M9", 417.48, 28.6], ["M9", 417.48, 57.8], ["M9", 417.48, 64.8], ["M9", 417.48, 71.8], ["M9", 417.48, 101.0], ["M9", 417.48, 108.0], ["M9", 417.48, 115.0], ["M9", 417.48, 144.2], ["M9", 417.48, 151.2], ["M9", 417.48, 158.2], ["M9", 417.48, 187.4], ["M9", 417.48, 194.4], ["M9", 417.48, 201.4], ["M9", 417.48, 230.6], ["M9", 417.48, 237.6], ["M9", 417.48, 244.6], ["M9", 417.48, 273.8], ["M9", 417.48, 280.8], ["M9", 417.48, 287.8], ["M9", 417.48, 317.0], ["M9", 417.48, 324.0], ["M9", 417.48, 331.0], ["M9", 417.48, 360.2], ["M9", 417.48, 367.2], ["M9", 417.48, 374.2],
]

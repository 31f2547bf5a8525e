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
reason = "held from before the request rises until the access ends, and taken only under the synchronized request; the control drops a waiting write once the request falls, so no command outlives its request"

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge", "u_reset.engine_ready", "u_ingress.idle"]
reason = "acknowledge of the four-phase handshake, and the STATUS flags ready and idle"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data"]
reason = "written when the control takes a request and held while its acknowledge is high; the control raises the acknowledge only for the request that is up, so apb_prdata takes the access's own data under the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["build_data[127]"]
reason = "reserved bit of the build beat, ignored as the interface specification states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access on psel in its setup phase and completes it in the access phase, so penable adds nothing; an access whose setup phase fell in the presetn synchronizer delay then still completes"

[[inserted]]
hold = { scan_en = 0, "u_partition*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement; the stitching feeds each partition chain from spine flops beside the partition's pins, not straight from its scan port as the RTL does, and a partition reads scan_in only while scan_en is 1"

# Bump model: a 16 um pad on every second M9 strap of each net, rows
# 43.2 um apart, each pad taken as three points along its strap. Written
# from the top's final DEF by flow/common/power_sources.tcl.
[power]
sources.VDD = [
  ["M9", 17.880, 14.6], ["M9", 17.880, 21.6], ["M9", 17.880, 28.6], ["M9", 17.880, 57.8], ["M9", 17.880, 64.8], ["M9", 17.880, 71.8], ["M9", 17.880, 101.0], ["M9", 17.880, 108.0], ["M9", 17.880, 115.0], ["M9", 17.880, 144.2], ["M9", 17.880, 151.2], ["M9", 17.880, 158.2], ["M9", 17.880, 187.4], ["M9", 17.880, 194.4], ["M9", 17.880, 201.4], ["M9", 17.880, 230.6], ["M9", 17.880, 237.6], ["M9", 17.880, 244.6], ["M9", 17.880, 273.8], ["M9", 17.880, 280.8], ["M9", 17.880, 287.8], ["M9", 17.880, 317.0], ["M9", 17.880, 324.0], ["M9", 17.880, 331.0], ["M9", 17.880, 360.2], ["M9", 17.880, 367.2], ["M9", 17.880, 374.2],
  ["M9", 61.080, 14.6], ["M9", 61.080, 21.6], ["M9", 61.080, 28.6], ["M9", 61.080, 57.8], ["M9", 61.080, 64.8], ["M9", 61.080, 71.8], ["M9", 61.080, 101.0], ["M9", 61.080, 108.0], ["M9", 61.080, 115.0], ["M9", 61.080, 144.2], ["M9", 61.080, 151.2], ["M9", 61.080, 158.2], ["M9", 61.080, 187.4], ["M9", 61.080, 194.4], ["M9", 61.080, 201.4], ["M9", 61.080, 230.6], ["M9", 61.080, 237.6], ["M9", 61.080, 244.6], ["M9", 61.080, 273.8], ["M9", 61.080, 280.8], ["M9", 61.080, 287.8], ["M9", 61.080, 317.0], ["M9", 61.080, 324.0], ["M9", 61.080, 331.0], ["M9", 61.080, 360.2], ["M9", 61.080, 367.2], ["M9", 61.080, 374.2],
  ["M9", 104.280, 14.6], ["M9", 104.280, 21.6], ["M9", 104.280, 28.6], ["M9", 104.280, 57.8], ["M9", 104.280, 64.8], ["M9", 104.280, 71.8], ["M9", 104.280, 101.0], ["M9", 104.280, 108.0], ["M9", 104.280, 115.0], ["M9", 104.280, 144.2], ["M9", 104.280, 151.2], ["M9", 104.280, 158.2], ["M9", 104.280, 187.4], ["M9", 104.280, 194.4], ["M9", 104.280, 201.4], ["M9", 104.280, 230.6], ["M9", 104.280, 237.6], ["M9", 104.280, 244.6], ["M9", 104.280, 273.8], ["M9", 104.280, 280.8], ["M9", 104.280, 287.8], ["M9", 104.280, 317.0], ["M9", 104.280, 324.0], ["M9", 104.280, 331.0], ["M9", 104.280, 360.2], ["M9", 104.280, 367.2], ["M9", 104.280, 374.2],
  ["M9", 147.480, 14.6], ["M9", 147.480, 21.6], ["M9", 147.480, 28.6], ["M9", 147.480, 57.8], ["M9", 147.480, 64.8], ["M9", 147.480, 71.8], ["M9", 147.480, 101.0], ["M9", 147.480, 108.0], ["M9", 147.480, 115.0], ["M9", 147.480, 144.2], ["M9", 147.480, 151.2], ["M9", 147.480, 158.2], ["M9", 147.480, 187.4], ["M9", 147.480, 194.4], ["M9", 147.480, 201.4], ["M9", 147.480, 230.6], ["M9", 147.480, 237.6], ["M9", 147.480, 244.6], ["M9", 147.480, 273.8], ["M9", 147.480, 280.8], ["M9", 147.480, 287.8], ["M9", 147.480, 317.0], ["M9", 147.480, 324.0], ["M9", 147.480, 331.0], ["M9", 147.480, 360.2], ["M9", 147.480, 367.2], ["M9", 147.480, 374.2],
  ["M9", 190.680, 14.6], ["M9", 190.680, 21.6], ["M9", 190.680, 28.6], ["M9", 190.680, 57.8], ["M9", 190.680, 64.8], ["M9", 190.680, 71.8], ["M9", 190.680, 101.0], ["M9", 190.680, 108.0], ["M9", 190.680, 115.0], ["M9", 190.680, 144.2], ["M9", 190.680, 151.2], ["M9", 190.680, 158.2], ["M9", 190.680, 187.4], ["M9", 190.680, 194.4], ["M9", 190.680, 201.4], ["M9", 190.680, 230.6], ["M9", 190.680, 237.6], ["M9", 190.680, 244.6], ["M9", 190.680, 273.8], ["M9", 190.680, 280.8], ["M9", 190.680, 287.8], ["M9", 190.680, 317.0], ["M9", 190.680, 324.0], ["M9", 190.680, 331.0], ["M9", 190.680, 360.2], ["M9", 190.680, 367.2], ["M9", 190.680, 374.2],
  ["M9", 255.480, 14.6], ["M9", 255.480, 21.6], ["M9", 255.480, 28.6], ["M9", 255.480, 57.8], ["M9", 255.480, 64.8], ["M9", 255.480, 71.8], ["M9", 255.480, 101.0], ["M9", 255.480, 108.0], ["M9", 255.480, 115.0], ["M9", 255.480, 144.2], ["M9", 255.480, 151.2], ["M9", 255.480, 158.2], ["M9", 255.480, 187.4], ["M9", 255.480, 194.4], ["M9", 255.480, 201.4], ["M9", 255.480, 230.6], ["M9", 255.480, 237.6], ["M9", 255.480, 244.6], ["M9", 255.480, 273.8], ["M9", 255.480, 280.8], ["M9", 255.480, 287.8], ["M9", 255.480, 317.0], ["M9", 255.480, 324.0], ["M9", 255.480, 331.0], ["M9", 255.480, 360.2], ["M9", 255.480, 367.2], ["M9", 255.480, 374.2],
  ["M9", 298.680, 14.6], ["M9", 298.680, 21.6], ["M9", 298.680, 28.6], ["M9", 298.680, 57.8], ["M9", 298.680, 64.8], ["M9", 298.680, 71.8], ["M9", 298.680, 101.0], ["M9", 298.680, 108.0], ["M9", 298.680, 115.0], ["M9", 298.680, 144.2], ["M9", 298.680, 151.2], ["M9", 298.680, 158.2], ["M9", 298.680, 187.4], ["M9", 298.680, 194.4], ["M9", 298.680, 201.4], ["M9", 298.680, 230.6], ["M9", 298.680, 237.6], ["M9", 298.680, 244.6], ["M9", 298.680, 273.8], ["M9", 298.680, 280.8], ["M9", 298.680, 287.8], ["M9", 298.680, 317.0], ["M9", 298.680, 324.0], ["M9", 298.680, 331.0], ["M9", 298.680, 360.2], ["M9", 298.680, 367.2], ["M9", 298.680, 374.2],
  ["M9", 341.880, 14.6], ["M9", 341.880, 21.6], ["M9", 341.880, 28.6], ["M9", 341.880, 57.8], ["M9", 341.880, 64.8], ["M9", 341.880, 71.8], ["M9", 341.880, 101.0], ["M9", 341.880, 108.0], ["M9", 341.880, 115.0], ["M9", 341.880, 144.2], ["M9", 341.880, 151.2], ["M9", 341.880, 158.2], ["M9", 341.880, 187.4], ["M9", 341.880, 194.4], ["M9", 341.880, 201.4], ["M9", 341.880, 230.6], ["M9", 341.880, 237.6], ["M9", 341.880, 244.6], ["M9", 341.880, 273.8], ["M9", 341.880, 280.8], ["M9", 341.880, 287.8], ["M9", 341.880, 317.0], ["M9", 341.880, 324.0], ["M9", 341.880, 331.0], ["M9", 341.880, 360.2], ["M9", 341.880, 367.2], ["M9", 341.880, 374.2],
  ["M9", 385.080, 14.6], ["M9", 385.080, 21.6], ["M9", 385.080, 28.6], ["M9", 385.080, 57.8], ["M9", 385.080, 64.8], ["M9", 385.080, 71.8], ["M9", 385.080, 101.0], ["M9", 385.080, 108.0], ["M9", 385.080, 115.0], ["M9", 385.080, 144.2], ["M9", 385.080, 151.2], ["M9", 385.080, 158.2], ["M9", 385.080, 187.4], ["M9", 385.080, 194.4], ["M9", 385.080, 201.4], ["M9", 385.080, 230.6], ["M9", 385.080, 237.6], ["M9", 385.080, 244.6], ["M9", 385.080, 273.8], ["M9", 385.080, 280.8], ["M9", 385.080, 287.8], ["M9", 385.080, 317.0], ["M9", 385.080, 324.0], ["M9", 385.080, 331.0], ["M9", 385.080, 360.2], ["M9", 385.080, 367.2], ["M9", 385.080, 374.2],
  ["M9", 428.280, 14.6], ["M9", 428.280, 21.6], ["M9", 428.280, 28.6], ["M9", 428.280, 57.8], ["M9", 428.280, 64.8], ["M9", 428.280, 71.8], ["M9", 428.280, 101.0], ["M9", 428.280, 108.0], ["M9", 428.280, 115.0], ["M9", 428.280, 144.2], ["M9", 428.280, 151.2], ["M9", 428.280, 158.2], ["M9", 428.280, 187.4], ["M9", 428.280, 194.4], ["M9", 428.280, 201.4], ["M9", 428.280, 230.6], ["M9", 428.280, 237.6], ["M9", 428.280, 244.6], ["M9", 428.280, 273.8], ["M9", 428.280, 280.8], ["M9", 428.280, 287.8], ["M9", 428.280, 317.0], ["M9", 428.280, 324.0], ["M9", 428.280, 331.0], ["M9", 428.280, 360.2], ["M9", 428.280, 367.2], ["M9", 428.280, 374.2],
]
sources.VSS = [
  ["M9", 7.080, 14.6], ["M9", 7.080, 21.6], ["M9", 7.080, 28.6], ["M9", 7.080, 57.8], ["M9", 7.080, 64.8], ["M9", 7.080, 71.8], ["M9", 7.080, 101.0], ["M9", 7.080, 108.0], ["M9", 7.080, 115.0], ["M9", 7.080, 144.2], ["M9", 7.080, 151.2], ["M9", 7.080, 158.2], ["M9", 7.080, 187.4], ["M9", 7.080, 194.4], ["M9", 7.080, 201.4], ["M9", 7.080, 230.6], ["M9", 7.080, 237.6], ["M9", 7.080, 244.6], ["M9", 7.080, 273.8], ["M9", 7.080, 280.8], ["M9", 7.080, 287.8], ["M9", 7.080, 317.0], ["M9", 7.080, 324.0], ["M9", 7.080, 331.0], ["M9", 7.080, 360.2], ["M9", 7.080, 367.2], ["M9", 7.080, 374.2],
  ["M9", 50.280, 14.6], ["M9", 50.280, 21.6], ["M9", 50.280, 28.6], ["M9", 50.280, 57.8], ["M9", 50.280, 64.8], ["M9", 50.280, 71.8], ["M9", 50.280, 101.0], ["M9", 50.280, 108.0], ["M9", 50.280, 115.0], ["M9", 50.280, 144.2], ["M9", 50.280, 151.2], ["M9", 50.280, 158.2], ["M9", 50.280, 187.4], ["M9", 50.280, 194.4], ["M9", 50.280, 201.4], ["M9", 50.280, 230.6], ["M9", 50.280, 237.6], ["M9", 50.280, 244.6], ["M9", 50.280, 273.8], ["M9", 50.280, 280.8], ["M9", 50.280, 287.8], ["M9", 50.280, 317.0], ["M9", 50.280, 324.0], ["M9", 50.280, 331.0], ["M9", 50.280, 360.2], ["M9", 50.280, 367.2], ["M9", 50.280, 374.2],
  ["M9", 93.480, 14.6], ["M9", 93.480, 21.6], ["M9", 93.480, 28.6], ["M9", 93.480, 57.8], ["M9", 93.480, 64.8], ["M9", 93.480, 71.8], ["M9", 93.480, 101.0], ["M9", 93.480, 108.0], ["M9", 93.480, 115.0], ["M9", 93.480, 144.2], ["M9", 93.480, 151.2], ["M9", 93.480, 158.2], ["M9", 93.480, 187.4], ["M9", 93.480, 194.4], ["M9", 93.480, 201.4], ["M9", 93.480, 230.6], ["M9", 93.480, 237.6], ["M9", 93.480, 244.6], ["M9", 93.480, 273.8], ["M9", 93.480, 280.8], ["M9", 93.480, 287.8], ["M9", 93.480, 317.0], ["M9", 93.480, 324.0], ["M9", 93.480, 331.0], ["M9", 93.480, 360.2], ["M9", 93.480, 367.2], ["M9", 93.480, 374.2],
  ["M9", 136.680, 14.6], ["M9", 136.680, 21.6], ["M9", 136.680, 28.6], ["M9", 136.680, 57.8], ["M9", 136.680, 64.8], ["M9", 136.680, 71.8], ["M9", 136.680, 101.0], ["M9", 136.680, 108.0], ["M9", 136.680, 115.0], ["M9", 136.680, 144.2], ["M9", 136.680, 151.2], ["M9", 136.680, 158.2], ["M9", 136.680, 187.4], ["M9", 136.680, 194.4], ["M9", 136.680, 201.4], ["M9", 136.680, 230.6], ["M9", 136.680, 237.6], ["M9", 136.680, 244.6], ["M9", 136.680, 273.8], ["M9", 136.680, 280.8], ["M9", 136.680, 287.8], ["M9", 136.680, 317.0], ["M9", 136.680, 324.0], ["M9", 136.680, 331.0], ["M9", 136.680, 360.2], ["M9", 136.680, 367.2], ["M9", 136.680, 374.2],
  ["M9", 179.880, 14.6], ["M9", 179.880, 21.6], ["M9", 179.880, 28.6], ["M9", 179.880, 57.8], ["M9", 179.880, 64.8], ["M9", 179.880, 71.8], ["M9", 179.880, 101.0], ["M9", 179.880, 108.0], ["M9", 179.880, 115.0], ["M9", 179.880, 144.2], ["M9", 179.880, 151.2], ["M9", 179.880, 158.2], ["M9", 179.880, 187.4], ["M9", 179.880, 194.4], ["M9", 179.880, 201.4], ["M9", 179.880, 230.6], ["M9", 179.880, 237.6], ["M9", 179.880, 244.6], ["M9", 179.880, 273.8], ["M9", 179.880, 280.8], ["M9", 179.880, 287.8], ["M9", 179.880, 317.0], ["M9", 179.880, 324.0], ["M9", 179.880, 331.0], ["M9", 179.880, 360.2], ["M9", 179.880, 367.2], ["M9", 179.880, 374.2],
  ["M9", 266.280, 14.6], ["M9", 266.280, 21.6], ["M9", 266.280, 28.6], ["M9", 266.280, 57.8], ["M9", 266.280, 64.8], ["M9", 266.280, 71.8], ["M9", 266.280, 101.0], ["M9", 266.280, 108.0], ["M9", 266.280, 115.0], ["M9", 266.280, 144.2], ["M9", 266.280, 151.2], ["M9", 266.280, 158.2], ["M9", 266.280, 187.4], ["M9", 266.280, 194.4], ["M9", 266.280, 201.4], ["M9", 266.280, 230.6], ["M9", 266.280, 237.6], ["M9", 266.280, 244.6], ["M9", 266.280, 273.8], ["M9", 266.280, 280.8], ["M9", 266.280, 287.8], ["M9", 266.280, 317.0], ["M9", 266.280, 324.0], ["M9", 266.280, 331.0], ["M9", 266.280, 360.2], ["M9", 266.280, 367.2], ["M9", 266.280, 374.2],
  ["M9", 309.480, 14.6], ["M9", 309.480, 21.6], ["M9", 309.480, 28.6], ["M9", 309.480, 57.8], ["M9", 309.480, 64.8], ["M9", 309.480, 71.8], ["M9", 309.480, 101.0], ["M9", 309.480, 108.0], ["M9", 309.480, 115.0], ["M9", 309.480, 144.2], ["M9", 309.480, 151.2], ["M9", 309.480, 158.2], ["M9", 309.480, 187.4], ["M9", 309.480, 194.4], ["M9", 309.480, 201.4], ["M9", 309.480, 230.6], ["M9", 309.480, 237.6], ["M9", 309.480, 244.6], ["M9", 309.480, 273.8], ["M9", 309.480, 280.8], ["M9", 309.480, 287.8], ["M9", 309.480, 317.0], ["M9", 309.480, 324.0], ["M9", 309.480, 331.0], ["M9", 309.480, 360.2], ["M9", 309.480, 367.2], ["M9", 309.480, 374.2],
  ["M9", 352.680, 14.6], ["M9", 352.680, 21.6], ["M9", 352.680, 28.6], ["M9", 352.680, 57.8], ["M9", 352.680, 64.8], ["M9", 352.680, 71.8], ["M9", 352.680, 101.0], ["M9", 352.680, 108.0], ["M9", 352.680, 115.0], ["M9", 352.680, 144.2], ["M9", 352.680, 151.2], ["M9", 352.680, 158.2], ["M9", 352.680, 187.4], ["M9", 352.680, 194.4], ["M9", 352.680, 201.4], ["M9", 352.680, 230.6], ["M9", 352.680, 237.6], ["M9", 352.680, 244.6], ["M9", 352.680, 273.8], ["M9", 352.680, 280.8], ["M9", 352.680, 287.8], ["M9", 352.680, 317.0], ["M9", 352.680, 324.0], ["M9", 352.680, 331.0], ["M9", 352.680, 360.2], ["M9", 352.680, 367.2], ["M9", 352.680, 374.2],
  ["M9", 395.880, 14.6], ["M9", 395.880, 21.6], ["M9", 395.880, 28.6], ["M9", 395.880, 57.8], ["M9", 395.880, 64.8], ["M9", 395.880, 71.8], ["M9", 395.880, 101.0], ["M9", 395.880, 108.0], ["M9", 395.880, 115.0], ["M9", 395.880, 144.2], ["M9", 395.880, 151.2], ["M9", 395.880, 158.2], ["M9", 395.880, 187.4], ["M9", 395.880, 194.4], ["M9", 395.880, 201.4], ["M9", 395.880, 230.6], ["M9", 395.880, 237.6], ["M9", 395.880, 244.6], ["M9", 395.880, 273.8], ["M9", 395.880, 280.8], ["M9", 395.880, 287.8], ["M9", 395.880, 317.0], ["M9", 395.880, 324.0], ["M9", 395.880, 331.0], ["M9", 395.880, 360.2], ["M9", 395.880, 367.2], ["M9", 395.880, 374.2],
  ["M9", 439.080, 14.6], ["M9", 439.080, 21.6], ["M9", 439.080, 28.6], ["M9", 439.080, 57.8], ["M9", 439.080, 64.8], ["M9", 439.080, 71.8], ["M9", 439.080, 101.0], ["M9", 439.080, 108.0], ["M9", 439.080, 115.0], ["M9", 439.080, 144.2], ["M9", 439.080, 151.2], ["M9", 439.080, 158.2], ["M9", 439.080, 187.4], ["M9", 439.080, 194.4], ["M9", 439.080, 201.4], ["M9", 439.080, 230.6], ["M9", 439.080, 237.6], ["M9", 439.080, 244.6], ["M9", 439.080, 273.8], ["M9", 439.080, 280.8], ["M9", 439.080, 287.8], ["M9", 439.080, 317.0], ["M9", 439.080, 324.0], ["M9", 439.080, 331.0], ["M9", 439.080, 360.2], ["M9", 439.080, 367.2], ["M9", 439.080, 374.2],
]

include = "signoff/binner.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/asap7/binner/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The parent's grid is taken to reach each rail at every second M9 strap,
# 43.2 um apart, on the block's horizontal centre line.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 7.08, 40.23], ["M9", 50.28, 40.23], ["M9", 93.48, 40.23], ["M9", 136.68, 40.23], ["M9", 179.88, 40.23], ["M9", 223.08, 40.23], ["M9", 266.28, 40.23], ["M9", 309.48, 40.23], ["M9", 352.68, 40.23]]
sources.VSS = [["M9", 5.08, 40.23], ["M9", 48.28, 40.23], ["M9", 91.48, 40.23], ["M9", 134.68, 40.23], ["M9", 177.88, 40.23], ["M9", 221.08, 40.23], ["M9", 264.28, 40.23], ["M9", 307.48, 40.23], ["M9", 350.68, 40.23]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request", "u_register_bridge.acknowledge"]
reason = "request and acknowledge toggles of the register crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.ahb_hold", "u_register_bridge.core_notice"]
reason = "each domain's reset, stretched, into the other half of the register crossing"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.held_write", "u_register_bridge.held_word", "u_register_bridge.held_write_data", "u_register_bridge.read_hold"]
reason = "held while the request or acknowledge toggle that qualifies them crosses"

# core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, assertion and release through u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchroniser so the tester drives the reset directly"

include = "signoff/hornet_lpm_fast.limits.toml"
design = "design_fast.json"

[files]
synth = "build/synth/hornet_lpm.v"
def = "build/flow-wide/6_final.def"
gds = "build/flow-wide/6_final.gds"

# modes: one constraint file, held by its mode and speed grade variables; this is the wide derivative at 1.4 GHz
[[mode]]
name = "func"
sdc = ["constraints/hornet_lpm.sdc"]
vars = { sdc_mode = "func", core_grade = "1.4" }

[[mode]]
name = "shift"
sdc = ["constraints/hornet_lpm.sdc"]
vars = { sdc_mode = "shift", core_grade = "1.4" }

# the wide slot of release 1.3: ports, pins, their order and the outline, against the outline, macros and pins of
# release 1.3's wide final DEF (SHA-256 ba9c908e...), which flow/outline_def.py wrote
[frozen]
start = "signoff/hornet_lpm_1p3_wide_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the wide layout at 1.4 GHz drops into the wide slot of release 1.3, so its outline, ports, pins and pin order stay those of 1.3"

# macros
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.v"]

[[macro]]
name = "hornet_sensor"
lef = "views/hornet_sensor.lef"
lib = { slow = "views/hornet_sensor_ss.lib", typical = "views/hornet_sensor_tt.lib", fast = "views/hornet_sensor_ff.lib" }
model = ["views/hornet_sensor.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

# command word bits 3:0 are reserved
[[allow]]
what = "unread_input"
names = ["upd_cmd_data[0]", "upd_cmd_data[1]", "upd_cmd_data[2]", "upd_cmd_data[3]"]
reason = "bits 3:0 of the command word are reserved and ignored (interface, command word format)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into two-flop synchronizers of the domain that it resets and of the other domain, whose side of the register handshake waits for it"

# ring node and core registers: four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.u_core.acknowledge", "u_ring_node.ready", "u_ring_node.ready_echo"]
gated_by = ["u_ring_node.core_open"]
reason = "request, acknowledge, ready and the echo of ready of the register handshake, each into a two-flop synchronizer, with the request held off by the core side after a core reset until the ring side has seen ready low"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_held.q"]
to = ["u_ring_node.u_core.u_captured.q"]
reason = "address, write data and direction, held while the request is high and captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core.u_read_data.q"]
to = ["u_ring_node.u_core_read_result.q"]
reason = "read data, held while the acknowledge is high and captured once the synchronized acknowledge is seen"

# power ceiling at TT on the workload, with each memory's clock gated by its access
[[goal]]
figure = "power_mw"
max = 135

# bump feed points of the plan, written by 'make power-sources LAYOUT=wide' (checks/power_sources.tcl) from the final DEF
[power]
sources.VDD = [["M9", 11.582, 20.000], ["M9", 11.582, 60.000], ["M9", 11.582, 100.000], ["M9", 11.582, 140.000], ["M9", 11.582, 180.000], ["M9", 11.582, 220.000], ["M9", 51.582, 20.000], ["M9", 51.582, 60.000], ["M9", 51.582, 100.000], ["M9", 51.582, 140.000], ["M9", 51.582, 180.000], ["M9", 51.582, 220.000], ["M9", 91.582, 20.000], ["M9", 91.582, 60.000], ["M9", 91.582, 100.000], ["M9", 91.582, 140.000], ["M9", 91.582, 180.000], ["M9", 91.582, 220.000], ["M9", 131.582, 20.000], ["M9", 131.582, 60.000], ["M9", 131.582, 100.000], ["M9", 131.582, 140.000], ["M9", 131.582, 180.000], ["M9", 131.582, 220.000], ["M9", 171.582, 20.000], ["M9", 171.582, 60.000], ["M9", 171.582, 140.000], ["M9", 171.582, 180.000], ["M9", 171.582, 220.000], ["M9", 211.582, 20.000], ["M9", 211.582, 60.000], ["M9", 211.582, 100.000], ["M9", 211.582, 140.000], ["M9", 211.582, 180.000], ["M9", 211.582, 220.000], ["M9", 251.582, 20.000], ["M9", 251.582, 60.000], ["M9", 251.582, 100.000], ["M9", 251.582, 140.000], ["M9", 251.582, 180.000], ["M9", 251.582, 220.000], ["M9", 291.582, 20.000], ["M9", 291.582, 60.000], ["M9", 291.582, 100.000], ["M9", 291.582, 140.000], ["M9", 291.582, 180.000], ["M9", 291.582, 220.000], ["M9", 331.582, 20.000], ["M9", 331.582, 60.000], ["M9", 331.582, 100.000], ["M9", 331.582, 140.000], ["M9", 331.582, 180.000], ["M9", 331.582, 220.000], ["M9", 371.582, 20.000], ["M9", 371.582, 60.000], ["M9", 371.582, 100.000], ["M9", 371.582, 140.000], ["M9", 371.582, 180.000], ["M9", 371.582, 220.000], ["M9", 411.582, 20.000], ["M9", 411.582, 60.000], ["M9", 411.582, 100.000], ["M9", 411.582, 140.000], ["M9", 411.582, 180.000], ["M9", 411.582, 220.000], ["M9", 451.582, 20.000], ["M9", 451.582, 60.000], ["M9", 451.582, 100.000], ["M9", 451.582, 140.000], ["M9", 451.582, 180.000], ["M9", 451.582, 220.000]]
sources.VSS = [["M9", 31.582, 40.000], ["M9", 31.582, 80.000], ["M9", 31.582, 120.000], ["M9", 31.582, 160.000], ["M9", 31.582, 200.000], ["M9", 31.582, 240.000], ["M9", 71.582, 40.000], ["M9", 71.582, 80.000], ["M9", 71.582, 120.000], ["M9", 71.582, 160.000], ["M9", 71.582, 200.000], ["M9", 71.582, 240.000], ["M9", 111.582, 40.000], ["M9", 111.582, 80.000], ["M9", 111.582, 120.000], ["M9", 111.582, 160.000], ["M9", 111.582, 200.000], ["M9", 111.582, 240.000], ["M9", 151.582, 40.000], ["M9", 151.582, 80.000], ["M9", 151.582, 120.000], ["M9", 151.582, 160.000], ["M9", 151.582, 200.000], ["M9", 151.582, 240.000], ["M9", 191.582, 40.000], ["M9", 191.582, 80.000], ["M9", 191.582, 120.000], ["M9", 191.582, 160.000], ["M9", 191.582, 200.000], ["M9", 191.582, 240.000], ["M9", 231.582, 40.000], ["M9", 231.582, 80.000], ["M9", 231.582, 120.000], ["M9", 231.582, 160.000], ["M9", 231.582, 200.000], ["M9", 231.582, 240.000], ["M9", 271.582, 40.000], ["M9", 271.582, 80.000], ["M9", 271.582, 120.000], ["M9", 271.582, 160.000], ["M9", 271.582, 200.000], ["M9", 271.582, 240.000], ["M9", 311.582, 40.000], ["M9", 311.582, 80.000], ["M9", 311.582, 120.000], ["M9", 311.582, 160.000], ["M9", 311.582, 200.000], ["M9", 311.582, 240.000], ["M9", 351.582, 40.000], ["M9", 351.582, 80.000], ["M9", 351.582, 120.000], ["M9", 351.582, 160.000], ["M9", 351.582, 200.000], ["M9", 351.582, 240.000], ["M9", 391.582, 40.000], ["M9", 391.582, 80.000], ["M9", 391.582, 120.000], ["M9", 391.582, 160.000], ["M9", 391.582, 200.000], ["M9", 391.582, 240.000], ["M9", 431.582, 40.000], ["M9", 431.582, 80.000], ["M9", 431.582, 120.000], ["M9", 431.582, 160.000], ["M9", 431.582, 200.000], ["M9", 431.582, 240.000]]
sources.VDD_SNS = [["M9", 181.582, 92.150]]

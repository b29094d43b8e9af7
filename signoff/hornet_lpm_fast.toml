include = "signoff/hornet_lpm_fast.limits.toml"
design = "design_fast.json"

[files]
synth = "build/synth/hornet_lpm.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# modes: one constraint file, held by its mode and speed grade variables; this is the 1.4 GHz grade, and
# signoff/hornet_lpm.toml signs the same layout off at 1.2 GHz
[[mode]]
name = "func"
sdc = ["constraints/hornet_lpm.sdc"]
vars = { sdc_mode = "func", core_grade = "1.4" }

[[mode]]
name = "shift"
sdc = ["constraints/hornet_lpm.sdc"]
vars = { sdc_mode = "shift", core_grade = "1.4" }

# the slot of release 1.2: ports, pins, their order and the outline, against the outline, macros and pins of release
# 1.2's final DEF (SHA-256 cabc99d6...), which flow/outline_def.py wrote
[frozen]
start = "signoff/hornet_lpm_1p2_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.4 GHz grade drops into the slot of release 1.2, so its outline, ports, pins and pin order stay those of 1.2"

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

# bump feed points of the plan, written by 'make power-sources' (checks/power_sources.tcl) from the final DEF
[power]
sources.VDD = [["M9", 17.332, 20.000], ["M9", 17.332, 60.000], ["M9", 17.332, 100.000], ["M9", 17.332, 140.000], ["M9", 17.332, 180.000], ["M9", 17.332, 220.000], ["M9", 17.332, 260.000], ["M9", 17.332, 300.000], ["M9", 17.332, 340.000], ["M9", 17.332, 380.000], ["M9", 17.332, 420.000], ["M9", 57.332, 20.000], ["M9", 57.332, 60.000], ["M9", 57.332, 100.000], ["M9", 57.332, 140.000], ["M9", 57.332, 180.000], ["M9", 57.332, 220.000], ["M9", 57.332, 260.000], ["M9", 57.332, 300.000], ["M9", 57.332, 340.000], ["M9", 57.332, 380.000], ["M9", 57.332, 420.000], ["M9", 97.332, 20.000], ["M9", 97.332, 60.000], ["M9", 97.332, 100.000], ["M9", 97.332, 140.000], ["M9", 97.332, 180.000], ["M9", 97.332, 220.000], ["M9", 97.332, 260.000], ["M9", 97.332, 300.000], ["M9", 97.332, 340.000], ["M9", 97.332, 380.000], ["M9", 97.332, 420.000], ["M9", 137.332, 20.000], ["M9", 137.332, 60.000], ["M9", 137.332, 100.000], ["M9", 137.332, 140.000], ["M9", 137.332, 180.000], ["M9", 137.332, 220.000], ["M9", 137.332, 260.000], ["M9", 137.332, 300.000], ["M9", 137.332, 340.000], ["M9", 137.332, 380.000], ["M9", 137.332, 420.000], ["M9", 177.332, 20.000], ["M9", 177.332, 60.000], ["M9", 177.332, 100.000], ["M9", 177.332, 140.000], ["M9", 177.332, 180.000], ["M9", 177.332, 220.000], ["M9", 177.332, 260.000], ["M9", 177.332, 300.000], ["M9", 177.332, 340.000], ["M9", 177.332, 380.000], ["M9", 177.332, 420.000], ["M9", 217.332, 20.000], ["M9", 217.332, 60.000], ["M9", 217.332, 100.000], ["M9", 217.332, 140.000], ["M9", 217.332, 180.000], ["M9", 217.332, 220.000], ["M9", 217.332, 260.000], ["M9", 217.332, 300.000], ["M9", 217.332, 340.000], ["M9", 217.332, 380.000], ["M9", 217.332, 420.000], ["M9", 257.332, 20.000], ["M9", 257.332, 60.000], ["M9", 257.332, 100.000], ["M9", 257.332, 140.000], ["M9", 257.332, 180.000], ["M9", 257.332, 220.000], ["M9", 257.332, 260.000], ["M9", 257.332, 300.000], ["M9", 257.332, 340.000], ["M9", 257.332, 380.000], ["M9", 257.332, 420.000]]
sources.VSS = [["M9", 37.332, 40.000], ["M9", 37.332, 80.000], ["M9", 37.332, 120.000], ["M9", 37.332, 160.000], ["M9", 37.332, 200.000], ["M9", 37.332, 240.000], ["M9", 37.332, 280.000], ["M9", 37.332, 320.000], ["M9", 37.332, 360.000], ["M9", 37.332, 400.000], ["M9", 77.332, 40.000], ["M9", 77.332, 80.000], ["M9", 77.332, 120.000], ["M9", 77.332, 160.000], ["M9", 77.332, 200.000], ["M9", 77.332, 240.000], ["M9", 77.332, 280.000], ["M9", 77.332, 320.000], ["M9", 77.332, 360.000], ["M9", 77.332, 400.000], ["M9", 117.332, 40.000], ["M9", 117.332, 80.000], ["M9", 117.332, 120.000], ["M9", 117.332, 200.000], ["M9", 117.332, 240.000], ["M9", 117.332, 280.000], ["M9", 117.332, 320.000], ["M9", 117.332, 360.000], ["M9", 117.332, 400.000], ["M9", 157.332, 40.000], ["M9", 157.332, 80.000], ["M9", 157.332, 120.000], ["M9", 157.332, 160.000], ["M9", 157.332, 200.000], ["M9", 157.332, 240.000], ["M9", 157.332, 280.000], ["M9", 157.332, 320.000], ["M9", 157.332, 360.000], ["M9", 157.332, 400.000], ["M9", 197.332, 40.000], ["M9", 197.332, 80.000], ["M9", 197.332, 120.000], ["M9", 197.332, 160.000], ["M9", 197.332, 200.000], ["M9", 197.332, 240.000], ["M9", 197.332, 280.000], ["M9", 197.332, 320.000], ["M9", 197.332, 360.000], ["M9", 197.332, 400.000], ["M9", 237.332, 40.000], ["M9", 237.332, 80.000], ["M9", 237.332, 120.000], ["M9", 237.332, 160.000], ["M9", 237.332, 200.000], ["M9", 237.332, 240.000], ["M9", 237.332, 280.000], ["M9", 237.332, 320.000], ["M9", 237.332, 360.000], ["M9", 237.332, 400.000]]
sources.VDD_SNS = [["M9", 107.332, 157.220]]

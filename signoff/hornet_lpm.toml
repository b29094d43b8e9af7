include = "signoff/hornet_lpm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/hornet_lpm.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# modes: one constraint file, held by its mode variable
[[mode]]
name = "func"
sdc = ["constraints/hornet_lpm.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hornet_lpm.sdc"]
vars = { sdc_mode = "shift" }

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
reason = "asynchronous reset inputs, each into two-flop synchronizers of the domains that it resets"

# ring node and core registers: four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.u_core.acknowledge", "u_ring_node.u_core.ready"]
reason = "request, acknowledge and ready of the four-phase handshake, each into a two-flop synchronizer"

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

# bump feed points of the plan, written by 'make power-sources' (checks/power_sources.tcl) from the final DEF
[power]
sources.VDD = [["M9", 16.252, 20.000], ["M9", 16.252, 60.000], ["M9", 16.252, 100.000], ["M9", 16.252, 140.000], ["M9", 16.252, 180.000], ["M9", 16.252, 220.000], ["M9", 16.252, 260.000], ["M9", 16.252, 300.000], ["M9", 16.252, 340.000], ["M9", 16.252, 380.000], ["M9", 16.252, 420.000], ["M9", 56.252, 20.000], ["M9", 56.252, 60.000], ["M9", 56.252, 100.000], ["M9", 56.252, 140.000], ["M9", 56.252, 180.000], ["M9", 56.252, 220.000], ["M9", 56.252, 260.000], ["M9", 56.252, 300.000], ["M9", 56.252, 340.000], ["M9", 56.252, 380.000], ["M9", 56.252, 420.000], ["M9", 96.252, 20.000], ["M9", 96.252, 60.000], ["M9", 96.252, 100.000], ["M9", 96.252, 140.000], ["M9", 96.252, 180.000], ["M9", 96.252, 220.000], ["M9", 96.252, 260.000], ["M9", 96.252, 300.000], ["M9", 96.252, 340.000], ["M9", 96.252, 380.000], ["M9", 96.252, 420.000], ["M9", 136.252, 20.000], ["M9", 136.252, 60.000], ["M9", 136.252, 100.000], ["M9", 136.252, 140.000], ["M9", 136.252, 180.000], ["M9", 136.252, 220.000], ["M9", 136.252, 260.000], ["M9", 136.252, 300.000], ["M9", 136.252, 340.000], ["M9", 136.252, 380.000], ["M9", 136.252, 420.000], ["M9", 176.252, 20.000], ["M9", 176.252, 60.000], ["M9", 176.252, 100.000], ["M9", 176.252, 140.000], ["M9", 176.252, 180.000], ["M9", 176.252, 220.000], ["M9", 176.252, 260.000], ["M9", 176.252, 300.000], ["M9", 176.252, 340.000], ["M9", 176.252, 380.000], ["M9", 176.252, 420.000], ["M9", 216.252, 20.000], ["M9", 216.252, 60.000], ["M9", 216.252, 100.000], ["M9", 216.252, 140.000], ["M9", 216.252, 180.000], ["M9", 216.252, 220.000], ["M9", 216.252, 260.000], ["M9", 216.252, 300.000], ["M9", 216.252, 340.000], ["M9", 216.252, 380.000], ["M9", 216.252, 420.000], ["M9", 256.252, 20.000], ["M9", 256.252, 60.000], ["M9", 256.252, 100.000], ["M9", 256.252, 140.000], ["M9", 256.252, 180.000], ["M9", 256.252, 220.000], ["M9", 256.252, 260.000], ["M9", 256.252, 300.000], ["M9", 256.252, 340.000], ["M9", 256.252, 380.000], ["M9", 256.252, 420.000]]
sources.VSS = [["M9", 36.252, 40.000], ["M9", 36.252, 80.000], ["M9", 36.252, 120.000], ["M9", 36.252, 160.000], ["M9", 36.252, 200.000], ["M9", 36.252, 240.000], ["M9", 36.252, 280.000], ["M9", 36.252, 320.000], ["M9", 36.252, 360.000], ["M9", 36.252, 400.000], ["M9", 76.252, 40.000], ["M9", 76.252, 80.000], ["M9", 76.252, 120.000], ["M9", 76.252, 160.000], ["M9", 76.252, 200.000], ["M9", 76.252, 240.000], ["M9", 76.252, 280.000], ["M9", 76.252, 320.000], ["M9", 76.252, 360.000], ["M9", 76.252, 400.000], ["M9", 116.252, 40.000], ["M9", 116.252, 80.000], ["M9", 116.252, 120.000], ["M9", 116.252, 200.000], ["M9", 116.252, 240.000], ["M9", 116.252, 280.000], ["M9", 116.252, 320.000], ["M9", 116.252, 360.000], ["M9", 116.252, 400.000], ["M9", 156.252, 40.000], ["M9", 156.252, 80.000], ["M9", 156.252, 120.000], ["M9", 156.252, 160.000], ["M9", 156.252, 200.000], ["M9", 156.252, 240.000], ["M9", 156.252, 280.000], ["M9", 156.252, 320.000], ["M9", 156.252, 360.000], ["M9", 156.252, 400.000], ["M9", 196.252, 40.000], ["M9", 196.252, 80.000], ["M9", 196.252, 120.000], ["M9", 196.252, 160.000], ["M9", 196.252, 200.000], ["M9", 196.252, 240.000], ["M9", 196.252, 280.000], ["M9", 196.252, 320.000], ["M9", 196.252, 360.000], ["M9", 196.252, 400.000], ["M9", 236.252, 40.000], ["M9", 236.252, 80.000], ["M9", 236.252, 120.000], ["M9", 236.252, 160.000], ["M9", 236.252, 200.000], ["M9", 236.252, 240.000], ["M9", 236.252, 280.000], ["M9", 236.252, 320.000], ["M9", 236.252, 360.000], ["M9", 236.252, 400.000]]
sources.VDD_SNS = [["M9", 106.252, 155.870]]

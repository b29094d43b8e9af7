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

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into two-flop synchronizers of the domains that it resets"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in shift mode every synchronizer flop takes its scan input, so the raw resets reach no flop"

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

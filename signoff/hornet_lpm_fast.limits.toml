# HORNET-LPM slice, fast grade: the same block at 1.4 GHz, in the same outline, ASAP7
kind = "block"
kit = "asap7"
# planned size about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the banks' and tables' power scales with the clock: 4.0 and 0.3 mW at 1.2 GHz
[power]
macro_mw = { fakeram7_2048x39 = 4.7, fakeram7_64x21 = 0.35 }

# clocks: 1.4 GHz core and 200 MHz ring in func, both 200 MHz in shift
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.71429
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_core", "clk_ring"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# port budgets: the neighbours run at the same clock, so the core ports keep the 1.2 GHz grade's share of the
# period (375, 415 and 300 ps of 833.3 ps), which is 321.4, 355.7 and 257.1 ps at 1.4 GHz
[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 49.8]

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_pct = [0.0, 36.0]
output_pct = [0.0, 36.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput: one /17-to-/24 update per 64 cycles at 16 lanes, doubling at 8
[[goal]]
figure = "update_interval_lanes"
value = "bench_update_interval_cycles * bench_writer_lanes"
max = 1024

# the consuming stage's slot is counted in core cycles, so the bound stays 9 at 1.4 GHz
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 9

# the chip's slot for the slice is the 1.2 GHz grade's outline: 268.326 x 453.6 um
[[goal]]
figure = "die_area_um2"
min = 121700
max = 121725

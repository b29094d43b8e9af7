# HORNET-LPM slice, flat, ASAP7: the specification's limits

kind = "block"
kit = "asap7"
# planned size about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 4.0, fakeram7_64x21 = 0.3 }

# clocks: 1.2 GHz core and 200 MHz ring in func, both 200 MHz in shift
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.83333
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

# port budgets
[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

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

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 9

# outline fixed at RTL freeze: 52% utilization of 63,283.5 um2 of placed cells, taps and macros,
# 268.326 x 453.6 um (height over width 1.69)
[[goal]]
figure = "die_area_um2"
min = 121700
max = 121725

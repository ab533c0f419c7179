kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x28 = 2.0
macro_mw.fakeregfile_64x64 = 3.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# dec_ready is held to the dispatch output delay
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.625]

# dispatch's credit return has no stated input delay, so it is held to the
# longest input delay of the core interfaces
[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_groups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 5

[[goal]]
figure = "bench_flush_cycles"
max = 4

# outline fixed at RTL freeze: 53% starting utilization of the frozen
# netlist gives a 2:1 die of 205.2 x 102.6 um
[[goal]]
figure = "die_area_um2"
min = 20840
max = 21270

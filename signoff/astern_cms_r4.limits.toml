# Astern-CMS targets of the specification, four-row derivative of the same RTL
kind = "block"
kit = "asap7"
cells = 51400          # ceiling: twice the estimate of 25,700 placed cells at four rows

[timing]
max_delay_ns = 0.888   # tick crossing and asynchronous resets, one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeregfile_128x64 = 1.5

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_pkts_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# outline of a 46% start at 1.5:1 on the four-row netlist: estimate 168.8 x 115.4 um, 19,480 um2
[[goal]]
figure = "die_area_um2"
max = 19900

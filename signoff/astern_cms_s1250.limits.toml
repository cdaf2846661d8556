# Astern-CMS targets of the specification, 1.25 GHz speed grade of the same RTL, outline and pins
kind = "block"
kit = "asap7"
cells = 96000          # ceiling: twice the planned 48,000 placed cells

[timing]
max_delay_ns = 0.800   # tick crossing and asynchronous resets, one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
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
macro_mw.fakeregfile_128x64 = 1.67   # 1.5 mW at 1.125 GHz, scaled with the clock to 1.25 GHz

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_pkts_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# outline frozen with the RTL: die 204.39 x 139.32 um, a 46% start on the frozen netlist at 1.5:1
[[goal]]
figure = "die_area_um2"
max = 28476

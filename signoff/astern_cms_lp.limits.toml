# Astern-CMS targets of the specification, low-power implementation of the same function on the base outline
kind = "block"
kit = "asap7"
cells = 96000          # ceiling: twice the planned 48,000 placed cells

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
workload = "test=workload"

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

# power on the bench workload at TT, the 1.5 mW a macro included: at most 92.0 mW, 3.5 mW under the base's 95.5 mW
[[goal]]
figure = "power_mw"
max = 92.0

# the whole workload run, as in the base (30,136 ns): no window
[[goal]]
figure = "workload_ns"
min = 30000

# hold at FF kept for flat timing at the chip top, as the base keeps it (+9.8 ps)
[[goal]]
figure = "hold_slack_ns"
min = 0.009

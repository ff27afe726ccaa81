# Ravenna-VHE sign-off limits, from the requirements
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.port]]
name = ["hreq_*", "hcpl_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
load_ff = 4.0

[[timing.port]]
name = ["freq_*", "fcpl_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
load_ff = 10.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_req_per_cycle"
min = 0.99

[[goal]]
figure = "bench_cpl_per_cycle"
min = 0.99

[[goal]]
figure = "bench_cfg_per_cycle"
min = 0.2475

[[goal]]
figure = "bench_req_latency_cycles"
max = 6

[[goal]]
figure = "bench_cpl_latency_cycles"
max = 5

# Outline at RTL freeze: 48% utilisation of the frozen netlist's cells and
# macros at 1:3 gives a core of 141.048 x 421.2 um and a die of
# 145.368 x 425.52 um (61,857 um2)
[[goal]]
figure = "die_area_um2"
max = 61860

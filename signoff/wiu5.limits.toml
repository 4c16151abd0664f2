# Rohtak-WIU five-collector unit top: limits from the block implementation specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeram7_64x28 = 1.0

[timing]
max_delay_ns = 0.851

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["br_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The specification's figure at five collectors
[[goal]]
figure = "bench_issue_rate"
min = 1.5

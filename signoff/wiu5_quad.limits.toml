# Rohtak-WIU five-collector partition: limits from the block implementation specification
kind = "block"
kit = "asap7"
# Twice the 86,000 cells of the first synthesis at five collectors
cells = 172000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeregfile_32x46 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline fixed after the first full pass by the 62% starting utilization: 203.04 um square.
[[goal]]
figure = "die_area_um2"
max = 41226

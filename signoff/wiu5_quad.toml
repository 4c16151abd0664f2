# wiu5_quad: the five-collector derivative's partition, sign-off configuration
include = "signoff/wiu5_quad.limits.toml"
design = "designs/wiu5_quad.json"
# The timing audit walks every port one at a time, about 70 minutes at the partition
patience = 3

[files]
synth = "build/wiu5_quad/synth/synth.v"
def = "build/wiu5_quad/route.def"
gds = "build/wiu5_quad/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wiu5_quad.sdc"]
vars = { WIU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wiu5_quad.sdc"]
vars = { WIU_MODE = "shift" }

# Port budgets of the partition, from the mean clock arrival, after the derivative's rebudget on
# flat run f16 (Partition port budgets of the derivative, Rebudget)

# The only ib_* outputs are the credits ib_free*
[[timing.port]]
name = ["ib_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.275]

[[timing.port]]
name = ["wc_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.535]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["br_*"]
modes = ["func"]
input_ns = [0.0, 0.495]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Memories

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["sim/macros/fakeregfile_32x46.sv"]

# Memories of the top, which the top's bench instantiates around the partition

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

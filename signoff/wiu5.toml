# wiu5: the five-collector derivative's unit top, with its limits. The bump sites come from the
# top's power-grid step, and the rebuilt check holds the committed copy equal to the flow's.
include = ["signoff/wiu5.limits.toml", "signoff/wiu5.bumps.toml"]
design = "designs/wiu5.json"
# The timing audit walks every port one at a time, about 70 minutes at the partition
patience = 3

[files]
synth = "build/wiu5/synth/synth.v"
def = "build/wiu5/route.def"
gds = "build/wiu5/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wiu.sdc"]
vars = { WIU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wiu.sdc"]
vars = { WIU_MODE = "shift" }

# Scan ports have no function in the functional mode, but the last flop of
# each chain still drives its scan_out pin.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Hardened partition, placed four times

[[macro]]
name = "wiu5_quad"
lef = "build/wiu5_quad/views/wiu5_quad.lef"
gds = "build/wiu5_quad/final.gds"
lib = { slow = "build/wiu5_quad/views/wiu5_quad_slow.lib", typical = "build/wiu5_quad/views/wiu5_quad_typical.lib", fast = "build/wiu5_quad/views/wiu5_quad_fast.lib" }

# Memories of the spine and of the partition

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["sim/macros/fakeram7_64x28.sv"]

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

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_shared.u_cfg_port.request$*", "u_spine.u_shared.u_cfg_port.core_ack$*"]
reason = "configuration request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_shared.u_cfg_port.request_write$*", "u_spine.u_shared.u_cfg_port.request_addr*", "u_spine.u_shared.u_cfg_port.request_wdata*"]
reason = "held from the request's rise until the acknowledge falls, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_shared.u_control.access_rdata*"]
reason = "held by the core from before the acknowledge rises until the request falls, and taken on the synchronized acknowledge"

# Scan
[[allow]]
what = "constant_output"
names = [
  "fe_credit_warp[3]", "fe_credit_warp[4]", "fe_credit_warp[5]", "fe_credit_warp[9]",
  "fe_credit_warp[10]", "fe_credit_warp[11]", "fe_credit_warp[15]", "fe_credit_warp[16]",
  "fe_credit_warp[17]", "fe_credit_warp[21]", "fe_credit_warp[22]", "fe_credit_warp[23]",
  "fe_credit_warp[27]", "fe_credit_warp[28]", "fe_credit_warp[29]", "fe_credit_warp[33]",
  "fe_credit_warp[34]", "fe_credit_warp[35]", "fe_credit_warp[39]", "fe_credit_warp[40]",
  "fe_credit_warp[41]", "fe_credit_warp[45]", "fe_credit_warp[46]", "fe_credit_warp[47]",
  "fe_redirect_warp[4]", "fe_redirect_warp[5]", "fe_redirect_warp[10]", "fe_redirect_warp[11]",
  "fe_redirect_warp[16]", "fe_redirect_warp[17]", "fe_redirect_warp[22]", "fe_redirect_warp[23]",
]
reason = "the upper bits of a warp number name its instruction buffer or quadrant, which each lane and quadrant fixes (Rohtak-WIU interface, front-end link)"


# The bump sites are written by the top's power-grid stage and committed, so a run reads them
# without the layout; this holds the copy to the last build.
[[rebuilt]]
committed = "signoff/wiu5.bumps.toml"
built = "build/wiu5/bumps.toml"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

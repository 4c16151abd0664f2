# wiu_eco: the release 1.1 unit top after its first functional ECO, with the top's limits.
# The bumps are the 1.1 top's, since the ECO changes no supply.
include = ["signoff/wiu_eco.limits.toml", "signoff/wiu.bumps.toml"]
design = "designs/wiu_eco.json"
# The timing audit walks every port one at a time, about 70 minutes at the partition
patience = 3

# The reference is the patched RTL as synthesized, and the layout is the ECO round's.
[files]
synth = "build/wiu_eco/synth/synth.v"
def = "build/wiu_eco/eco.def"
gds = "build/wiu_eco/final.gds"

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
name = "wiu_quad"
lef = "build/wiu_quad/views/wiu_quad.lef"
gds = "build/wiu_quad/final.gds"
lib = { slow = "build/wiu_quad/views/wiu_quad_slow.lib", typical = "build/wiu_quad/views/wiu_quad_typical.lib", fast = "build/wiu_quad/views/wiu_quad_fast.lib" }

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
committed = "signoff/wiu.bumps.toml"
built = "build/wiu/bumps.toml"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# The ECO against the routed 1.1 top

[frozen]
start = "build/wiu/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_spine.u_shared.u_control.status2[2]$_DFF_P_"]
reason = "the ECO adds the register STATUS2[2] as a new sink of a standing clock leaf; its gates (eco_*) add no change that the kept items see, and it removes and moves nothing"

# The ECO plan's figures, derived from the patch before the first round: 66 cells and at most two
# hold cells on each of the five register inputs that it changes; 199 nets with a new or moved pin,
# and half as many again for neighbours that the router moves aside.
[[goal]]
figure = "cells_added"
max = 76

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

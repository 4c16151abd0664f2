# wiu5_quad: settings of the five-collector partition's physical flow. The partition runs the stage
# scripts of flow/wiu_quad, whose setup.tcl sources this file last (WIU_QUAD_SETTINGS); what is not
# set here is the 1.x partition's.

set design(name) wiu5_quad

# floorplan
# The outline is fixed at the first pass's 203.04 um square, the die-area goal. Sized from the netlist,
# the writeback pin registers would round the core up one step, to 200.88 um (205.20 um die).
set design(core_side) 198.72

# placement
# Setup repair took wb_valid[1]'s port buffer out in the first pass and left the port on a clock
# gate's enable and two repair buffers, so the port nets are held once they are buffered.
set design(keep_port_buffers) 1

# clock tree
# Port registers must stay within 42.6 ps (5% of the period) of the mean register arrival. With
# the tree's skew bound at 50 ps, one dispatch register came 48.2 ps after it in the first pass.
set design(clock_skew) 40

# repair
# Timing repair's new buffers left 40 pins over the 320 ps slew limit at the slow corner in the
# first pass, mostly inputs of its own buffers on long wires. Slew and load are repaired again
# after it, at the tree and at the global routes, with a fifth of each limit kept for routing.
set design(slew_margin) 20

# routing
# The five-collector crossbar routes more slowly than 1.x's: with the global routes on every track, the
# first route ended with one short after three calls and an hour. Keeping a quarter of M2's tracks and
# less of the layers above out of the global routes spreads the crossbar's wires, and the router then
# closed in 15 minutes. It gets eight threads and up to five calls.
set design(route_layer_adjustments) {M2 0.25 M3 0.15 M4 0.1 M5 0.1 M6 0.1}

# The sign-off read dq5's fast-corner hold 2.7 ps lower than the flow (-1.5 ps against +1.2 ps, on
# u_slice3.g_wb[0].word[54] into its bank's write data), so hold is repaired once more on the routed
# wires, to 6 ps.
set design(routed_hold_margin) 6
set design(route_threads) 8
set design(route_calls) 4

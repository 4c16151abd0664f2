# wiu5_quad: settings of the five-collector partition's physical flow. The partition runs the stage
# scripts of flow/wiu_quad, whose setup.tcl sources this file last (WIU_QUAD_SETTINGS); what is not
# set here is the 1.x partition's.

set design(name) wiu5_quad

# routing
# The five-collector crossbar routes more slowly than 1.x's: with the global routes on every track, the
# first route ended with one short after three calls and an hour. Keeping a quarter of M2's tracks and
# less of the layers above out of the global routes spreads the crossbar's wires, and the router then
# closed in 15 minutes. It gets eight threads and up to five calls.
set design(route_layer_adjustments) {M2 0.25 M3 0.15 M4 0.1 M5 0.1 M6 0.1}
set design(route_threads) 8
set design(route_calls) 4

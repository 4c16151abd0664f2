# wiu5_quad: settings of the five-collector partition's physical flow. The partition runs the stage
# scripts of flow/wiu_quad, whose setup.tcl sources this file last (WIU_QUAD_SETTINGS); what is not
# set here is the 1.x partition's.

set design(name) wiu5_quad

# routing
# The five-collector crossbar routes more slowly than 1.x's (dq1: one short left after three calls and
# an hour on four threads), so the router gets eight threads and up to five calls.
set design(route_threads) 8
set design(route_calls) 4

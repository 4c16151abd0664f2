# wiu routing: global routes, repair on their estimates, fill, detailed routes

source [file dirname [info script]]/setup.tcl
open_top {slow fast} cts
set ::clock_tree_built 1
read_sdc $design(sdc)
set_global_routing_layer_adjustment $design(min_layer)-$design(max_layer) 0.25

global_route -congestion_report_file $design(build)/reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_vt_swap -setup_margin $design(route_setup_margin)
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $design(build)/reports/global_route.rpt "$design(name) global routes, slow and fast corners, estimated wires"
save_stage $design(build) global_route

# Fill goes in before the detailed routes, since decaps put in after them
# can break the spacing to wires already drawn.
filler_placement $design(fill)
global_connect
detailed_route -output_drc $design(build)/reports/route_drc.rpt \
  -bottom_routing_layer $design(min_layer) -top_routing_layer $design(max_layer)

# A route that ends with violations stops the flow here, with the router's
# report in reports/route_drc.rpt and the global-route database kept.
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "route: $violations router violations left, see reports/route_drc.rpt"
}

# Hold is repaired here alone, on extracted wires, with routing again
# where cells changed. The global routes' estimates put the deep registers'
# clock some 35 ps later than extraction at the fast corner, against about
# 12 ps at a partition's clock pin, so a repair there padded thousands of
# dispatch outputs that the routed layout does not need (13,000 of t14's
# 17,000 delay cells, each output left with 40 to 60 ps of hold slack).
unset_dont_use $design(hold_cells)
repair_routed_timing -hold_margin $design(hold_margin) -extract_args [list -ext_model_file $kit(rcx)] \
  -repair_args {-skip_vt_swap -max_buffer_percent 60}
set_dont_use $design(hold_cells)
check_placement
save_stage $design(build) route

extract_parasitics -ext_model_file $kit(rcx) -for_timing
report_stage $design(build)/reports/route.rpt "$design(name) routed, slow and fast corners, extracted wires"
report_rows $design(build)/reports/route.rpt
report_clock_plan $design(build)/reports/route.rpt

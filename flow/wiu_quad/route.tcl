# wiu_quad routing: global routes, repair on their estimates, detailed routes and fill

source [file dirname [info script]]/setup.tcl
open_stage {slow fast} cts
set ::clock_tree_built 1
read_sdc $design(sdc)

global_route -congestion_report_file $design(build)/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $design(hold_margin)
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $design(build)/reports/global_route.rpt "wiu_quad global routes, slow and fast corners, estimated wires"
save_stage $design(build) global_route

detailed_route -output_drc $design(build)/reports/route_drc.rpt \
  -bottom_routing_layer $design(min_layer) \
  -top_routing_layer $design(max_layer)

# A route that ends with violations stops the flow here, with the router's
# report in reports/route_drc.rpt and the global-route database kept.
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "route: $violations router violations left, see reports/route_drc.rpt"
}

filler_placement $design(fill)
global_connect
check_placement
save_stage $design(build) route

extract_parasitics -for_timing -ext_model_file $kit(rcx)
write_spef $design(build)/route.spef
report_stage $design(build)/reports/route.rpt "wiu_quad routed, slow and fast corners, extracted wires"

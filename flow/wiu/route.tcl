# wiu routing: global routes, repair on their estimates, fill, detailed routes

source [file dirname [info script]]/setup.tcl
open_top {slow fast} cts
set ::clock_tree_built 1
read_sdc $design(sdc)
set_global_routing_layer_adjustment $design(min_layer)-$design(max_layer) 0.25

global_route -congestion_report_file $design(build)/reports/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_vt_swap -setup_margin $design(route_setup_margin)
# Every input port and every partition input whose register clocks after
# the mean arrival needs hold delay, which takes more cells than the
# resizer's default share of the cell count.
unset_dont_use $design(hold_cells)
repair_timing -hold -hold_margin $design(hold_margin) -max_buffer_percent 60
set_dont_use $design(hold_cells)
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $design(build)/reports/global_route.rpt "wiu global routes, slow and fast corners, estimated wires"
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

# Last repair on extracted wires, with routing again where cells changed
repair_routed_timing -hold_margin $design(hold_margin) -extract_args [list -ext_model_file $kit(rcx)] \
  -repair_args {-skip_vt_swap}
check_placement
save_stage $design(build) route

extract_parasitics -ext_model_file $kit(rcx) -for_timing
report_stage $design(build)/reports/route.rpt "wiu routed, slow and fast corners, extracted wires"
report_rows $design(build)/reports/route.rpt
report_clock_plan $design(build)/reports/route.rpt

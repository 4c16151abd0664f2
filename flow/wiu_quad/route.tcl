# wiu_quad routing: global routes, repair on their estimates, detailed routes and fill

source [file dirname [info script]]/setup.tcl
open_stage {slow fast} cts
set ::clock_tree_built 1
read_sdc $design(sdc)

# A level may keep part of each layer's tracks out of the global routes, so that the detailed
# router finds room beside them.
if {[info exists design(route_layer_adjustments)]} {
  foreach {layer value} $design(route_layer_adjustments) {
    set_global_routing_layer_adjustment $layer $value
  }
}
global_route -congestion_report_file $design(build)/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $design(hold_margin)

# A level may repair slew and load again after timing repair, whose new buffers can drive long
# wires, with a margin for the wires that routing adds.
if {[info exists design(slew_margin)]} {
  repair_design -slew_margin $design(slew_margin) -cap_margin $design(slew_margin)
}
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $design(build)/reports/global_route.rpt "$design(name) global routes, slow and fast corners, estimated wires"
save_stage $design(build) global_route

# A level may route on more threads than its other stages; runs still repeat at that count.
if {[info exists design(route_threads)]} {
  set_thread_count $design(route_threads)
}
detailed_route -output_drc $design(build)/reports/route_drc.rpt \
  -bottom_routing_layer $design(min_layer) \
  -top_routing_layer $design(max_layer)

# The router gives up once its count stops falling, which the straps over
# the register files can cause. Further calls go on from its wires.
set calls 2
if {[info exists design(route_calls)]} {
  set calls $design(route_calls)
}
for {set call 0} {$call < $calls && [detailed_route_num_drvs] > 0} {incr call} {
  detailed_route -output_drc $design(build)/reports/route_drc.rpt \
    -bottom_routing_layer $design(min_layer) \
    -top_routing_layer $design(max_layer)
}

# A route that ends with violations stops the flow here, with the router's
# report in reports/route_drc.rpt and its wires saved as route_open for a repair.
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  save_stage $design(build) route_open
  error "route: $violations router violations left, see reports/route_drc.rpt"
}

# A level may repair hold once more on the routed wires, where its sign-off reads hold a few ps
# lower than the global routes did. Standing cells are locked, and only the nets of new or
# resized cells are routed again.
if {[info exists design(routed_hold_margin)]} {
  extract_parasitics -for_timing -ext_model_file $kit(rcx)
  set block [ord::get_db_block]
  set masters {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $design(routed_hold_margin)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route: [dict size $touched] nets routed again after hold repair"
  global_route -end_incremental
  detailed_route -output_drc $design(build)/reports/route_drc.rpt \
    -bottom_routing_layer $design(min_layer) \
    -top_routing_layer $design(max_layer)
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    save_stage $design(build) route_open
    error "route: $violations router violations left after the hold repair, see reports/route_drc.rpt"
  }
}

filler_placement $design(fill)
global_connect
check_placement
save_stage $design(build) route

extract_parasitics -for_timing -ext_model_file $kit(rcx)
write_spef $design(build)/route.spef
report_stage $design(build)/reports/route.rpt "$design(name) routed, slow and fast corners, extracted wires"

# wiu placement: global placement, scan stitching, port buffers, repair and legalization

source [file dirname [info script]]/setup.tcl
open_top slow pdn
set block [ord::get_db_block]
set_global_routing_layer_adjustment $design(min_layer)-$design(max_layer) 0.25

# The regions of the floorplan hold each spine section beside its partition
# in a first pass. They are then removed, because a region keeps out every
# cell that is not in it, which would push port, repair, hold and clock
# buffers out of the spine.
global_placement -density $design(density)
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Chains follow the first placement. The timing-driven pass then sees their wires.
stitch_top $design(scan_domains)
global_placement -incremental -timing_driven -density $design(density)

# Port buffers. Every unit port gets one, which lands beside its pin: in the
# east strip for the lane ports, at the west edge for the others. The
# resizer skips ports that reach only a partition without a timing view,
# so those get theirs here.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $design(port_buffer)
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[llength [cells_on_net $net]] > 0 || [llength [partition_pins $net 0]] == 0} {
    continue
  }
  buffer_port [$bterm getName]
  incr added
}
puts "wiu: $added port buffers added beside those of the resizer"

# The partition is timed against 4 fF on each output. Every partition
# output that fans out in the spine gets a buffer at its pin, so the load
# stays within that and the net's spread is the top's to repair.
set added 0
foreach quad [instances_of $design(partition)] {
  foreach iterm [$quad getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} {
      continue
    }
    insert_buffer -buffer_cell $design(port_buffer) -net [$net getName] -location [pin_center $iterm] \
      -buffer_name partition_buffer -net_name partition_net
    incr added
  }
}
puts "wiu: $added partition outputs buffered at their pins"
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap

# Legalization
detailed_placement
improve_placement
check_placement -verbose
save_stage $design(build) place

# Reports at the slow corner on estimated wires
estimate_parasitics -placement
report_stage $design(build)/reports/place.rpt "$design(name) placement, slow corner, estimated wires"
report_rows $design(build)/reports/place.rpt

# Congestion from a trial global route, which is not kept
global_route -congestion_report_file $design(build)/reports/place_congestion.rpt -allow_congestion

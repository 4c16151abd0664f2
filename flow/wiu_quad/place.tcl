# wiu_quad placement: global placement, scan stitching, buffering and legalization

source [file dirname [info script]]/setup.tcl
open_stage slow floorplan

# Cells swell where the global routes are crowded, mostly in the strips between back-to-back macro pairs.
global_placement -timing_driven -routability_driven -density $design(density)

# Chains follow the placement, so they are stitched now and the stitch wires are buffered with the rest.
scan_stitch $design(scan_chains) $design(scan_in) $design(scan_out) $design(scan_avoid) $design(build)/reports/scan_chains.txt

# Port buffers, so that every port meets one cell the top can rely on; scan ports included
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $design(port_buffer)

# A level may hold its port nets from here on, because setup repair can take a port buffer out
# and leave the port on logic. The chain ports stay free, since the tree stage stitches them again.
if {[info exists design(keep_port_buffers)] && $design(keep_port_buffers)} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set bus [regsub {\[.*} [$bterm getName] {}]
    if {$bus in [list $design(scan_in) $design(scan_out)]} {
      continue
    }
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
      $net setDoNotTouch 1
    }
  }
}
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement

estimate_parasitics -placement
report_stage $design(build)/reports/place.rpt "$design(name) placed, slow corner, estimated wires"
global_route -allow_congestion -verbose -congestion_report_file $design(build)/reports/place_congestion.rpt
save_stage $design(build) place

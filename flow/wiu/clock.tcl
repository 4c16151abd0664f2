# wiu clock tree, scan chains by clock leaf, setup repair against the built tree at both corners

source [file dirname [info script]]/setup.tcl
open_top {slow fast} place

# The tree is priced as routed on M5 and above rather than by the kit's mix.
# The spine memories stay on the register tree, each clock pin behind its
# gate. Taken off it and hung on register leaves after, they came out later
# than the registers and needed more hold buffers at their inputs.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $design(clock_root) -buf_list $design(clock_buffers) -max_skew $design(clock_skew)

# A level may delay partitions that the tree clocks early against the spine by a buffer on their
# clock pin, since the tree builder balances against their timing views' insertion only.
if {[info exists design(partition_clock_buffers)]} {
  dict for {instance cell} $design(partition_clock_buffers) {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $instance/clk] -buffer_name ${instance}_clock_delay
  }
}

# Chains are stitched again with the flops of one clock leaf together, so
# that shift paths need few hold buffers. The scan inputs lose their port
# buffers with the old chains and get new ones.
scan_unstitch
stitch_top $design(scan_domains) clock
foreach domain $design(scan_domains) {
  foreach index [lindex $domain 1] {
    buffer_port "$design(scan_in)\[$index\]"
  }
}
detailed_placement

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $design(sdc)

# Hold is repaired once, on the extracted routes. Repaired here too, on the
# placement's estimates, the port and partition inputs took a second round
# of buffers later, most of them more than the routes need.
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap -setup_margin $design(route_setup_margin)
detailed_placement
check_placement
save_stage $design(build) cts

estimate_parasitics -placement
report_stage $design(build)/reports/cts.rpt "$design(name) clock tree, slow and fast corners, estimated wires"
report_rows $design(build)/reports/cts.rpt
report_clock_plan $design(build)/reports/cts.rpt
report_clock_skew >> $design(build)/reports/cts.rpt
report_clock_latency >> $design(build)/reports/cts.rpt

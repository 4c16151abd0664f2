# wiu_quad clock tree, then setup and hold repair against the built tree at both corners

source [file dirname [info script]]/setup.tcl
open_stage {slow fast} place

# Clock nets route on M5 and above, so the tree is estimated at M5's resistance, not the kit's mix.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $design(clock_root) -buf_list $design(clock_buffers) -max_skew $design(clock_skew)

# Chains are stitched again with neighbours on one clock leaf, so that shift paths need few hold buffers.
scan_unstitch
scan_stitch $design(scan_chains) $design(scan_in) $design(scan_out) $design(scan_avoid) $design(build)/reports/scan_chains.txt clock
detailed_placement

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $design(sdc)

estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $design(hold_margin)

# A level may repair slew and load again after timing repair, whose new buffers can drive long
# wires, with a margin for the wires that routing adds.
if {[info exists design(slew_margin)]} {
  repair_design -slew_margin $design(slew_margin) -cap_margin $design(slew_margin)
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage $design(build)/reports/cts.rpt "$design(name) clock tree, slow and fast corners, estimated wires"
report_clock_skew >> $design(build)/reports/cts.rpt
report_clock_latency >> $design(build)/reports/cts.rpt
save_stage $design(build) cts

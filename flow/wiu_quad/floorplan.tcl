# wiu_quad floorplan: outline, macros, pins, taps, power grid and scan flops

source [file dirname [info script]]/setup.tcl
open_stage slow

# outline from the scan netlist's cells and the macros
set rf_macros [block_macros ^$design(rf_macro)\$]
set list_macros [block_macros ^$design(list_macro)\$]
set scan_map [scan_twin_map]
set cell_total [cell_area .* $scan_map]
set macro_total [macro_area [concat $rf_macros $list_macros]]
set side [snap [expr {sqrt(($cell_total + $macro_total) / $design(utilization))}] $design(outline_step) ceil]

# A level whose outline has been fixed names its core side instead.
if {[info exists design(core_side)]} {
  set side $design(core_side)
}
set margin $design(core_margin)
set die [expr {$side + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f um square" $cell_total $macro_total $side]

initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $kit(tracks)
set_layers

source [file dirname [info script]]/macros.tcl

# taps, with rows kept clear of the macros by the halo
tapcell -distance $design(tap_distance) \
  -tapcell_master $kit(tap) \
  -endcap_master $kit(tap) \
  -halo_width_x $design(macro_halo) \
  -halo_width_y $design(macro_halo)

# The grid comes before the pins, so that no pin lands on an M6 strap that reaches the edge.
source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/pins.tcl

scan_swap $design(scan_enable)

report_design_area
save_stage $design(build) floorplan

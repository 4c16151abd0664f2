# wiu_quad macros: register file in four lane-pair slices, list macros beside the control band

set core [ord::get_db_core]
set core_left [dbu [$core xMin]]
set core_bottom [dbu [$core yMin]]
set core_top [dbu [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]
set band [expr {$core_height / $design(slices)}]

# macros of each slice, in bank order
set slices {}
foreach inst $rf_macros {
  if {![regexp {u_slice(\d+)} [$inst getName] -> slice]} {
    error "macros: [$inst getName] lies in no slice"
  }
  dict lappend slices $slice $inst
}
if {[dict size $slices] != $design(slices)} {
  error "macros: [dict size $slices] slices found, $design(slices) expected"
}
dict for {slice insts} $slices {
  if {[llength $insts] != $design(banks)} {
    error "macros: slice $slice has [llength $insts] register-file macros, $design(banks) expected"
  }
}
if {[llength $list_macros] != 4} {
  error "macros: [llength $list_macros] list macros, 4 expected"
}

# The control band is as wide as its own cells and the list macros need at the partition's utilization,
# or at a band utilization of its own where the settings give one.
set control_utilization $design(utilization)
if {[info exists design(control_utilization)]} {
  set control_utilization $design(control_utilization)
}
set control_cells [cell_area {^(?!u_slice)} $scan_map]
set control_width [expr {($control_cells / $control_utilization + [macro_area $list_macros]) / $core_height}]
set slice_left [snap [expr {$core_left + $control_width}] $design(macro_step_x) ceil]
puts [format "macros: control band %.1f um wide for %.0f um2 of cells" [expr {$slice_left - $core_left}] $control_cells]

# Channels take what the control band and the east band leave, up to their planned width.
set rf_master [[lindex $rf_macros 0] getMaster]
set rf_width [dbu [$rf_master getWidth]]
set rf_height [dbu [$rf_master getHeight]]
set core_right [dbu [$core xMax]]
set room [expr {$core_right - $slice_left - $design(banks) * $rf_width - $design(east_band)}]
set channel [snap [expr {min($design(channel), $room / ($design(banks) / 2))}] $design(macro_step_x) floor]
puts [format "macros: channels %.2f um wide" $channel]

# R0 copies are shifted so that their pins sit between M5 tracks, as those of the mirrored copies do. With a
# track through the pin the router drops vias onto it and breaks the end-of-line rules of the M4 supply bars.
set pin_box [[$rf_master findMTerm {rdata_out[0]}] getBBox]
set m5_pitch [dbu [[[ord::get_db_tech] findLayer M5] getPitch]]
set pin_width [dbu [expr {[$pin_box xMax] - [$pin_box xMin]}]]
set r0_shift [expr {fmod($rf_width - $pin_width, $m5_pitch)}]

# Pairs face a shared channel (MY pins east, R0 pins west) and stand back to back with the next pair.
dict for {slice insts} $slices {
  set band_bottom [expr {$core_top - ($slice + 1) * $band}]
  set y [snap [expr {$band_bottom + ($band - $rf_height) / 2}] $design(macro_step_y)]
  set x $slice_left
  set position 0
  foreach inst $insts {
    if {$position % 2 == 0} {
      set orientation MY
    } else {
      set x [expr {[snap [expr {$x + $rf_width + $channel}] $design(macro_step_x) ceil] + $r0_shift}]
      set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if {$position % 2 == 1} {
      set x [snap [expr {$x + $rf_width}] $design(macro_step_x) ceil]
    }
    incr position
  }
}

# list macros: a column centred on the partition, pins west toward the list controller, backs against slice column 0
set list_master [[lindex $list_macros 0] getMaster]
set list_width [dbu [$list_master getWidth]]
set list_height [dbu [$list_master getHeight]]
set x [expr {[snap [expr {$slice_left - $list_width - $r0_shift}] $design(macro_step_x) floor] + $r0_shift}]
set y [snap [expr {$core_bottom + ($core_height - 4 * $list_height) / 2}] $design(macro_step_y)]
foreach inst $list_macros {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set y [expr {$y + $list_height}]
}

foreach inst [concat $rf_macros $list_macros] {
  $inst setPlacementStatus FIRM
}

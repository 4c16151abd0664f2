# wiu_quad pins: spine ports on the west edge, lane ports on the east edge, slice data beside its own slice

# port_names patterns: signal port names that match any glob pattern
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc edge_range {low high} {
  return [format "%.2f-%.2f" $low $high]
}

set middle [expr {($core_bottom + $core_top) / 2}]
set half_band [expr {$design(middle_band) / 2}]

# clock at the middle of the west edge, on the upper pin layer
place_pin -pin_name clk -layer [lindex $design(pin_layers) end] -location [list 0 $middle] -force_to_die_boundary

# one scan chain's pair of ports per sixteenth of the west edge, chain 0 at the south
set chain_span [expr {$core_height / $design(scan_chains)}]
for {set chain 0} {$chain < $design(scan_chains)} {incr chain} {
  set low [expr {$core_bottom + $chain * $chain_span}]
  set_io_pin_constraint -region left:[edge_range $low [expr {$low + $chain_span}]] \
    -pin_names [list "$design(scan_in)\[$chain\]" "$design(scan_out)\[$chain\]"]
}

# refill, warp control, reset and scan enable across the middle half of the west edge
set spine [port_names {ib_* wc_* rst_n scan_en}]
set_io_pin_constraint -region left:[edge_range [expr {$middle - $core_height / 4}] [expr {$middle + $core_height / 4}]] \
  -pin_names $spine

# operation, valid, mask, register and branch pins in the middle of the east edge
set lane_control [port_names {dsp_valid* {dsp_op\[*} wb_valid* wb_reg* wb_mask* br_*}]
set_io_pin_constraint -region right:[edge_range [expr {$middle - $half_band}] [expr {$middle + $half_band}]] \
  -pin_names $lane_control

# Slice k carries lanes 2k and 2k+1: 64 bits of each operand and of each writeback.
for {set slice 0} {$slice < $design(slices)} {incr slice} {
  set names {}
  for {set port 0} {$port < 2} {incr port} {
    for {set source 0} {$source < 3} {incr source} {
      set base [expr {768 * $port + 256 * $source + 64 * $slice}]
      for {set bit $base} {$bit < $base + 64} {incr bit} {
        lappend names "dsp_operand\[$bit\]"
      }
    }
    set base [expr {256 * $port + 64 * $slice}]
    for {set bit $base} {$bit < $base + 64} {incr bit} {
      lappend names "wb_data\[$bit\]"
    }
  }
  set high [expr {$core_top - $slice * $band}]
  set low [expr {$high - $band}]
  if {$high > $middle && $low < $middle + $half_band} {
    set low [expr {$middle + $half_band}]
  }
  if {$low < $middle && $high > $middle - $half_band} {
    set high [expr {$middle - $half_band}]
  }
  set_io_pin_constraint -region right:[edge_range $low $high] -pin_names $names
}

set placed_count [llength [port_names {*}]]
set east_count [llength [port_names $design(east_ports)]]
set west_count [llength [port_names $design(west_ports)]]
if {$east_count + $west_count != $placed_count} {
  error "pins: $placed_count ports, of which $east_count east and $west_count west"
}
puts "pins: $west_count west, $east_count east"

place_pins -hor_layers $design(pin_layers) -ver_layers M5 -corner_avoidance 2

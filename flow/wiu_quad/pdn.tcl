# wiu_quad power grid: M1 and M2 rails, M5 and M6 straps, M6 straps as the partition's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 straps at the kit's pitch and a little over half the usual width. They are the partition's supply
# pins, and the top's drop analysis feeds each pin strap at its middle, so twice the straps
# take half the current each (w7: 3.05% of drop at the top). Full-width straps at this pitch
# left 1,118 router violations over the register files (q11), where M6 is the only
# horizontal layer, and these block about as many tracks as the wide ones at twice the pitch.
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each macro takes M5 straps of its own onto its M4 supply bars, at a pitch that keeps every strap over
# the bars. The list macros, in the control band where M5 is free, get 0.216 um straps at a quarter of the
# pitch, because their drop sits in the cuts next to the one node where a macro's current enters: the wide
# straps take four V5 cuts a crossing. Their V4 vias keep two columns of cuts, since the wide supply via
# and arrays of three or more draw M4 pads four tracks tall, which the deck's M4.W.3 rule forbids.
define_pdn_grid -name registers -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo {0 0 0 0}
add_pdn_stripe -grid registers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.5
add_pdn_connect -grid registers -layers {M4 M5}
add_pdn_connect -grid registers -layers {M5 M6}

define_pdn_grid -name lists -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo {0 0 0 0}
add_pdn_stripe -grid lists -layer M5 -width 0.216 -spacing 0.072 -pitch 0.576 -offset 0.3
add_pdn_connect -grid lists -layers {M4 M5} -dont_use_vias {.*widePWR.*} -max_columns 2
add_pdn_connect -grid lists -layers {M5 M6}

pdngen

# The supply pins are cut into segments 5.4 um long, VSS staggered by half a
# segment, because the top's drop analysis feeds a block's current into each
# pin shape at its middle. Whole straps gathered each strap's current into
# one column of the top grid (t17: 2.68% of drop on VSS). The top puts a VDD
# M7 strap over the middle of every VDD segment and a VSS strap over every
# VSS one, so that no segment ends under a strap of its own net.
proc cut_supply_pins {length} {
  set block [ord::get_db_block]
  set step [$block micronsToDbu $length]
  foreach {net_name start} [list VDD 0 VSS [expr {-$step / 2}]] {
    set port [lindex [[$block findNet $net_name] getBTerms] 0]
    set straps {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMax] - [$box xMin] > $step} {
          lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    set segments 0
    foreach strap $straps {
      lassign $strap layer x_min y_min x_max y_max
      for {set x [expr {$x_min + $start}]} {$x < $x_max} {incr x $step} {
        odb::dbBox_create $pin $layer [expr {max($x, $x_min)}] $y_min [expr {min($x + $step, $x_max)}] $y_max
        incr segments
      }
    }
    $pin setPlacementStatus FIRM
    puts "partition: $net_name pins cut into $segments segments on [llength $straps] straps"
  }
}
cut_supply_pins 5.4

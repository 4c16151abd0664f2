# wiu power grid: rails, M7 to M9 mesh, partition and macro connections, bump sites

source [file dirname [info script]]/setup.tcl
open_top slow floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [dbu [$core xMin]]
set die_width [dbu [[$block getDieArea] xMax]]
set die_height [dbu [[$block getDieArea] yMax]]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and the mesh. The rails join the M7 straps through
# stacked vias, since M5 and M6 straps in the east strip would block the
# partition pin tracks there. M7 straps come every 2.7 um, alternating, so
# that every spine macro and the east strip get some of each net. The M7
# pair pitch is set so that one pair lies inside the east strip.
set quad [lindex [instances_of $design(partition)] 0]
set strip_x [dbu [[$quad getBBox] xMax]]
set m7_pitch 5.4
set m7_offset [expr {fmod($strip_x + 1.3 - $core_x, $m7_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# Vias from M8 to M9 at the default cut pitch break the deck's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions bring their supply as M6 straps over their whole area, and
# the spine macros as M4 rails. Vias from M6 to M7 at the default cut pitch
# stand 34 nm apart, against 45 nm in the deck.
define_pdn_grid -name partitions -macro -cells $design(partition) -halo 0 -voltage_domains CORE

# A partition's current enters each of its M6 pin segments at the middle.
# The segments are 5.4 um long, VSS half a segment after VDD, so the M7
# straps over the partitions follow the partition's own frame: a VDD strap
# over the middle of every VDD segment and a VSS strap over every VSS one.
# Whole pin straps, fed at their middles, put 18 mV of drop into the one
# column of the top grid over them (t17).
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -pitch 5.4 -offset [expr {2.7 - 0.272}] -starts_with POWER
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Spine macros. A macro's current enters its rails at one node, and stacked
# vias from M4 straight to the M7 straps left 12 mV of drop next to it. M5
# and M6 straps over each macro spread it over many cuts. The M5 straps
# stay at 0.12 um, since wider ones take vias with M4 pads that break the
# deck's M4.W.3 rule.
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram7_64x28} -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 0.576 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

pdngen -failed_via_report $design(build)/reports/pdn_failed_vias.rpt

# The generator draws the M4 pads of the spine macros' V4 vias as tall as
# the macros' rails (0.096 um, four tracks), which the deck's M4.W.3 rule
# forbids while the macros have no layout of their own. Such vias get a copy
# whose M4 pad is only the cuts' height, with 11 nm past them at the ends.
proc thin_m4_pads {} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set v4 [[ord::get_db_tech] findLayer V4]
  set copies [dict create]
  foreach via [$block getVias] {
    set pad ""
    set cuts {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m4} {
        set pad $box
      } elseif {[$box getTechLayer] eq $v4} {
        lappend cuts $box
      }
    }
    if {$pad eq "" || ![llength $cuts]} {
      continue
    }
    set x_min [tcl::mathfunc::min {*}[lmap cut $cuts {$cut xMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap cut $cuts {$cut xMax}]]
    set y_min [tcl::mathfunc::min {*}[lmap cut $cuts {$cut yMin}]]
    set y_max [tcl::mathfunc::max {*}[lmap cut $cuts {$cut yMax}]]
    if {[$pad yMax] - [$pad yMin] <= $y_max - $y_min} {
      continue
    }
    set copy [odb::dbVia_create $block "[$via getName]_THIN"]
    foreach box [$via getBoxes] {
      if {$box eq $pad} {
        set end [$block micronsToDbu 0.011]
        odb::dbBox_create $copy $m4 [expr {$x_min - $end}] $y_min [expr {$x_max + $end}] $y_max
      } else {
        odb::dbBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set copies $via $copy
  }
  set swapped 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || ![dict exists $copies [$sbox getBlockVia]]} {
          continue
        }
        lassign [$sbox getViaXY] x y
        odb::dbSBox_create $swire [dict get $copies [$sbox getBlockVia]] $x $y [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        incr swapped
      }
    }
  }
  puts "wiu: [dict size $copies] V4 vias with tall M4 pads, $swapped placed copies thinned"
}
thin_m4_pads

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals -error_file $design(build)/reports/pdn_$net.rpt
}

# Bump sites. Each rail has a bump every 40 um in x and y. The columns
# hold both rails, VDD and VSS alternating every 20 um in y, so the spine
# and the east strip have bumps of both nets right above them. A bump is a
# 16 um pad over the M9 straps of its net and feeds every point of each
# strap that lies wholly under it. These points, 2 um apart, are the power sources of the
# sign-off's drop analysis. The pattern is centred on the die.
set bump_pitch 40.0
set pad_half 8.0
proc m9_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [dbu [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $straps]
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

set columns [expr {int(($die_width - 2 * $pad_half) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - 2 * $pad_half - $bump_pitch / 2) / $bump_pitch) + 1}]
set first_x [nearest [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}] [m9_straps VDD]]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch - $bump_pitch / 2) / 2}]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  set vdd_x [expr {$first_x + $column * $bump_pitch}]
  foreach {net_name shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
    set inside {}
    foreach strap [m9_straps $net_name] {
      if {$strap - $pad_half >= 0 && $strap + $pad_half <= $die_width} {
        lappend inside $strap
      }
    }
    set under {}
    foreach strap $inside {
      if {abs($strap - $vdd_x) <= $pad_half - 1.0} {
        lappend under $strap
      }
    }
    if {![llength $under]} {
      error "wiu: no $net_name strap under the bump column at $vdd_x um"
    }
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$first_y + $shift + $row * $bump_pitch}]
      dict incr bumps $net_name
      foreach strap $under {
        for {set point [expr {$y - $pad_half}]} {$point <= $y + $pad_half + 1e-6} {set point [expr {$point + 2.0}]} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap $point]
        }
      }
    }
  }
}

set toml [open $design(build)/bumps.toml w]
puts $toml "# Bump sites of the unit top, written by flow/wiu/pdn.tcl from the power grid"
puts $toml {[power]}
dict for {net_name points} $sources {
  puts $toml "sources.$net_name = \["
  puts $toml "  [join $points ",\n  "]"
  puts $toml "\]"
  puts "wiu: [dict get $bumps $net_name] bumps, [llength $points] source points on $net_name"
}
close $toml

save_stage $design(build) pdn

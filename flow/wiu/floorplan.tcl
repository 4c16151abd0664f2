# wiu floorplan: partitions, spine macros, rows, regions, pins and scan flops

source [file dirname [info script]]/setup.tcl
open_top slow

set block [ord::get_db_block]
set quads [instances_of $design(partition)]
if {[llength $quads] != 4} {
  error "wiu: expected four instances of $design(partition), found [llength $quads]"
}
set halo $design(macro_halo)
set margin $design(core_margin)

# Partition outline from its abstract
set quad_master [[lindex $quads 0] getMaster]
set quad_width [dbu [$quad_master getWidth]]
set quad_height [dbu [$quad_master getHeight]]

# The spine is as wide as its cells need at the spine utilization, beside a
# column that holds one instruction buffer, its gap to the partition and
# its halos.
set cell_area [cell_area]
set macro_area 0.0
foreach inst [block_macros] {
  if {![is_partition $inst]} {
    set master [$inst getMaster]
    set width [dbu [$master getWidth]]
    set height [dbu [$master getHeight]]
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  }
}
set ram_master [[ord::get_db] findMaster $design(buffer_macro)]
set ram_width [dbu [$ram_master getWidth]]
set ram_height [dbu [$ram_master getHeight]]
set stack_height [expr {4 * $quad_height + 3 * $design(least_channel)}]
set spine_width [expr {max($margin + 4.0 + $ram_width + 2 * $halo + $design(buffer_gap),
  $margin + ($cell_area / $design(spine_utilization) + $macro_area) / $stack_height)}]

# Partitions sit on a step in y where the M4 and M6 tracks meet, so their
# pins land on the top's tracks. The channel is the least such gap.
set step $design(track_step)
set channel [expr {[snap [expr {$quad_height + $design(least_channel)}] $step ceil] - $quad_height}]
if {$channel > $design(most_channel)} {
  error "wiu: channel of $channel um is over the $design(most_channel) um limit"
}
set quad_x [snap $spine_width $design(macro_step) ceil]
set die_width [snap [expr {$quad_x + $quad_width + $design(strip_width)}] 0.216 ceil]
set die_height [snap [expr {2 * $design(stack_margin) + 4 * $quad_height + 3 * $channel}] $step ceil]
puts [format "wiu: spine cells %.0f um2, spine macros with halos %.0f um2, spine %.2f um wide" \
  $cell_area $macro_area $quad_x]
puts [format "wiu: die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um" \
  $die_width $die_height $quad_width $quad_height $channel]

initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit(tracks)
set_layers

# Partitions, quadrant 0 at the north
set quad_y {}
foreach quad $quads {
  set y [expr {$die_height - $design(stack_margin) - $quad_height - [llength $quad_y] * ($quad_height + $channel)}]
  set y [snap $y $step]
  lappend quad_y $y
  place_macro -macro_name [$quad getName] -location [list $quad_x $y] -orientation R0 -exact
  $quad setPlacementStatus FIRM
}

# Instruction buffers. Each is mirrored so that its pin edge faces the
# partition that its read data feeds, and it is centred on those partition
# pins. The gap to the partition leaves room for the hold buffers of its
# inputs.
set section_prefix {}
set section_macros {}
foreach ram [instances_of $design(buffer_macro)] {
  set targets [read_data_targets $ram]
  if {[llength $targets] == 0} {
    error "wiu: read data of [$ram getName] reaches no partition"
  }
  set quad [[lindex $targets 0] getInst]
  set pin_sum 0.0
  foreach pin $targets {
    set pin_sum [expr {$pin_sum + [lindex [pin_center $pin] 1]}]
  }
  set y [expr {$pin_sum / [llength $targets] - [master_pin_y $ram_master rdata_out*]}]
  dict lappend section_macros [$quad getName] [list $ram $y]
}

set ram_x [expr {$quad_x - $design(buffer_gap) - $ram_width}]
foreach quad $quads {
  set index [lsearch $quads $quad]
  set low [expr {[lindex $quad_y $index] - $channel / 2}]
  set high [expr {[lindex $quad_y $index] + $quad_height + $channel / 2}]
  set rams [lsort -real -index 1 [dict get $section_macros [$quad getName]]]

  # Two buffers whose targets lie close are pushed apart about their middle.
  set least [expr {$ram_height + 2 * $halo + 2.0}]
  for {set i 1} {$i < [llength $rams]} {incr i} {
    set below [lindex $rams [expr {$i - 1}] 1]
    set above [lindex $rams $i 1]
    if {$above - $below < $least} {
      set middle [expr {($above + $below) / 2}]
      lset rams [expr {$i - 1}] 1 [expr {$middle - $least / 2}]
      lset rams $i 1 [expr {$middle + $least / 2}]
    }
  }
  # The step is taken from the partition's corner, so the hop is the same
  # wire in every quadrant.
  set corner_y [lindex $quad_y $index]
  foreach entry $rams {
    lassign $entry ram y
    set y [expr {min(max($y, $low + $halo), $high - $ram_height - $halo)}]
    set y [expr {$corner_y + [snap [expr {$y - $corner_y}] $design(macro_step)]}]
    place_macro -macro_name [$ram getName] -location [list $ram_x $y] -orientation MY -exact
    $ram setPlacementStatus FIRM
  }

  # The section is the deepest level that holds both of its buffers.
  set names [lmap entry $rams {[lindex $entry 0] getName}]
  dict set section_prefix [$quad getName] [level_prefix [common_prefix {*}$names]]
}

# The spine is the level that holds every section. The warp table sits with
# the shared logic at mid-height against the west edge, pins facing east.
set spine_prefix [level_prefix [common_prefix {*}[dict values $section_prefix]]]
set mid_y [expr {$die_height / 2}]
foreach table [instances_of $design(table_macro)] {
  set table_y [expr {$mid_y - [dbu [[$table getMaster] getHeight]] / 2}]
  place_macro -macro_name [$table getName] -location [list [expr {$margin + $halo}] [snap $table_y $design(macro_step)]] \
    -orientation MY -exact
  $table setPlacementStatus FIRM
}
puts "wiu: spine $spine_prefix, sections [dict values $section_prefix]"

# Rows and taps
tapcell -distance $design(tap_distance) -tapcell_master $kit(tap) -endcap_master $kit(tap) \
  -halo_width_x $halo -halo_width_y $halo

# Scan flops replace the plain ones before the regions are filled, since the
# swap makes new instances.
scan_swap $design(scan_enable)

# The channels between partitions stay free of logic in global placement.
# Soft blockages still let the legalizer and the repairs use them.
for {set index 1} {$index < 4} {incr index} {
  set top [lindex $quad_y [expr {$index - 1}]]
  set bottom [expr {[lindex $quad_y $index] + $quad_height}]
  create_blockage -region [list $quad_x $bottom [expr {$quad_x + $quad_width}] $top] -soft
}

# Regions. Each section is kept beside its own partition, and the shared
# logic in a band at mid-height whose height follows its area at the spine
# utilization. Placement uses them for its first pass only.
set spine_left $margin
set spine_right [expr {$quad_x - $halo}]
set owner [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {![has_prefix $name $spine_prefix]} {
    lappend unnamed $inst
    continue
  }
  dict set owner $inst shared
  dict for {quad prefix} $section_prefix {
    if {[has_prefix $name $prefix]} {
      dict set owner $inst $quad
    }
  }
}

# Synthesis names the shared logic's registers only. Every other cell joins
# the region of most of its named neighbours, over two rounds, so that logic
# between two regions goes where most of its pins are.
for {set round 0} {$round < 2} {incr round} {
  set left {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $owner $neighbour]} {
          dict incr votes [dict get $owner $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
    } else {
      dict set owner $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  set unnamed $left
}
puts "wiu: [llength $unnamed] cells outside every region"

set shared_cells {}
set section_cells [dict create]
set shared_area 0.0
dict for {inst quad} $owner {
  if {$quad eq "shared"} {
    lappend shared_cells $inst
    set master [$inst getMaster]
    set shared_area [expr {$shared_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  } else {
    dict lappend section_cells $quad $inst
  }
}

proc add_region {name box members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}[lmap value $box {um $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "wiu: region %s holds %d cells in {%.1f %.1f %.1f %.1f}" $name [llength $members] {*}$box]
}

set shared_half [expr {max(12.0, $shared_area / ($design(spine_utilization) * ($spine_right - $spine_left)) / 2)}]
set shared_low [expr {$mid_y - $shared_half}]
set shared_high [expr {$mid_y + $shared_half}]
add_region spine_shared [list $spine_left $shared_low $spine_right $shared_high] $shared_cells
foreach quad $quads {
  set index [lsearch $quads $quad]
  set low [expr {max($margin, [lindex $quad_y $index] - $channel / 2)}]
  set high [expr {min($die_height - $margin, [lindex $quad_y $index] + $quad_height + $channel / 2)}]
  if {$low < $shared_high && $high > $shared_high} {
    set low $shared_high
  }
  if {$high > $shared_low && $low < $shared_low} {
    set high $shared_low
  }
  add_region spine_section$index [list $spine_left $low $spine_right $high] [dict get $section_cells [$quad getName]]
}

# Pins. A port that passes straight to one partition pin takes that pin's
# height and layer on the nearer die edge, so the east port buffers sit
# right at their partition pins. Other ports stay on the west edge beside
# the logic that they feed: an instruction buffer's lane, a section, or the
# shared logic at mid-height.
# The top's own scan chains take their ports in the height range of the
# flops that they will hold: the core clock's chains spread over the spine,
# the cfg_clk chain with the shared logic.
set chain_ports {}
foreach domain $design(scan_domains) {
  lassign $domain clock indexes
  set count [llength $indexes]
  foreach index $indexes {
    set rank [lsearch $indexes $index]
    if {$count == 1} {
      set centre $mid_y
    } else {
      set centre [expr {$die_height * ($count - $rank - 0.5) / $count}]
    }
    set names [list "$design(scan_in)\[$index\]" "$design(scan_out)\[$index\]"]
    lappend chain_ports {*}$names
    set_io_pin_constraint -pin_names $names -region left:[expr {$centre - 2.0}]-[expr {$centre + 2.0}]
  }
}

set straight 0
set west_groups [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$name in $chain_ports} {
    continue
  }
  set targets [partition_pins $net 0]
  if {[llength $targets] == 1 && [llength [cells_on_net $net]] == 0} {
    set target [lindex $targets 0]
    lassign [pin_center $target] x y
    set edge_x [expr {$x < $die_width / 2 ? 0.0 : $die_width}]
    place_pin -pin_name $name -layer [pin_layer $target] -location [list $edge_x $y] -force_to_die_boundary
    incr straight
    continue
  }

  set owners {}
  foreach inst [cells_behind $net $spine_prefix] {
    set inst_name [$inst getName]
    set inst_owner shared
    dict for {quad prefix} $section_prefix {
      if {[has_prefix $inst_name $prefix]} {
        set inst_owner $quad
        set best 0
        foreach entry [dict get $section_macros $quad] {
          set ram_name [[lindex $entry 0] getName]
          set length [string length [common_prefix $ram_name $inst_name]]
          if {$length > $best} {
            set best $length
            set inst_owner [list $quad $ram_name]
          } elseif {$length == $best} {
            set inst_owner $quad
          }
        }
      }
    }
    if {[lsearch -exact $owners $inst_owner] < 0} {
      lappend owners $inst_owner
    }
  }
  if {[llength $owners] != 1} {
    set owners shared
  }
  dict lappend west_groups [lindex $owners 0] $name
}
puts "wiu: $straight ports placed at their partition pins"

set west_pitch 0.2
dict for {group names} $west_groups {
  set span [expr {max(10.0, [llength $names] * $west_pitch)}]
  if {$group eq "shared"} {
    set centre $mid_y
  } elseif {[llength $group] == 2} {
    set box [[$block findInst [lindex $group 1]] getBBox]
    set centre [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set index [lsearch $quads [$block findInst $group]]
    set centre [expr {[lindex $quad_y $index] + $quad_height / 2}]
  }
  set low [expr {max(2.0, $centre - $span / 2)}]
  set high [expr {min($die_height - 2.0, $centre + $span / 2)}]
  set_io_pin_constraint -pin_names $names -region left:$low-$high
  puts [format "wiu: %d west pins of %s in %.1f to %.1f um" [llength $names] $group $low $high]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -exclude top:* -exclude bottom:* -exclude right:*

save_stage $design(build) floorplan

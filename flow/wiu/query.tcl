# Queries on the linked top, shared by its stage scripts

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc is_partition {inst} {
  return [expr {[[$inst getMaster] getName] eq $::design(partition)}]
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# Centre of an instance pin in microns
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      return [[$shape getTechLayer] getName]
    }
  }
}

# Mean y in microns of a master's pins whose names match a pattern, in the master's frame
proc master_pin_y {master pattern} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [dbu [expr {$sum / $count}]]
}

proc common_prefix {a b args} {
  if {[llength $args] > 0} {
    return [common_prefix [common_prefix $a $b] {*}$args]
  }
  set length [expr {min([string length $a], [string length $b])}]
  for {set i 0} {$i < $length} {incr i} {
    if {[string index $a $i] ne [string index $b $i]} {
      break
    }
  }
  return [string range $a 0 [expr {$i - 1}]]
}

# A prefix cut back to the end of its last whole level, separator included.
# Flattened levels are joined by a dot, kept modules by a slash.
proc level_prefix {prefix} {
  set cut [expr {max([string last "." $prefix], [string last "/" $prefix])}]
  return [string range $prefix 0 $cut]
}

# Partition pins that a net reaches, directly or behind a chain of
# single-input cells (buffers and inverters that synthesis may have added)
proc partition_pins {net {depth 3}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_partition $inst]} {
      lappend found $iterm
    } elseif {$depth > 0 && [$iterm isInputSignal] && ![is_macro $inst]} {
      set inputs 0
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        } elseif {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {$inputs == 1 && $output ne ""} {
        lappend found {*}[partition_pins $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Standard cells on a net
proc cells_on_net {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_macro $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# Plain prefix test: names hold escaped brackets, which glob patterns misread
proc has_prefix {name prefix} {
  return [string equal -length [string length $prefix] $prefix $name]
}

# Cells on a net, looking through unnamed single-input cells (the inverters
# and buffers that synthesis puts at ports) to the cells behind them
proc cells_behind {net prefix {depth 3} {from ""}} {
  set found {}
  foreach inst [cells_on_net $net] {
    if {$inst eq $from} {
      continue
    }
    set signals {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend signals $iterm
      }
    }
    if {$depth > 0 && ![has_prefix [$inst getName] $prefix] && [llength $signals] == 2} {
      foreach iterm $signals {
        set other [$iterm getNet]
        if {$other ne "NULL" && $other ne $net} {
          lappend found {*}[cells_behind $other $prefix [expr {$depth - 1}] $inst]
        }
      }
    } else {
      lappend found $inst
    }
  }
  return $found
}

# buffer_port name: puts the port buffer of the design on a port's net, at the port
proc buffer_port {name} {
  global design
  set bterm [[ord::get_db_block] findBTerm $name]
  set pin [$bterm getBBox]
  insert_buffer -buffer_cell $design(port_buffer) -net [[$bterm getNet] getName] \
    -location [list [dbu [$pin xMin]] [dbu [$pin yMin]]] -buffer_name port_buffer -net_name port_net
}

# row_use x_low x_high: share in percent of the row area between two x positions (microns) that cells fill, taps included
# and fill left out
proc row_use {x_low x_high} {
  set block [ord::get_db_block]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [expr {max([dbu [$box xMin]], $x_low)}]
    set high [expr {min([dbu [$box xMax]], $x_high)}]
    if {$high > $low} {
      set rows [expr {$rows + ($high - $low) * [dbu [$box dy]]}]
    }
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::design(fill)} {
      continue
    }
    set box [$inst getBBox]
    set x [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x >= $x_low && $x < $x_high} {
      set cells [expr {$cells + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    }
  }
  return [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
}

# report_rows file: row use of the spine, beside the partitions, and of the east strip
proc report_rows {file} {
  set quads [instances_of $::design(partition)]
  set box [[lindex $quads 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set channel [open $file a]
  puts $channel [format "spine_row_use_pct %.1f" [row_use 0 [dbu [$box xMin]]]]
  puts $channel [format "strip_row_use_pct %.1f" [row_use [dbu [$box xMax]] [dbu [$die xMax]]]]
  close $channel
}

# read_data_targets ram: the partition pins that a memory's read data reaches
proc read_data_targets {ram} {
  set targets {}
  foreach iterm [$ram getITerms] {
    if {[string match rdata_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend targets {*}[partition_pins [$iterm getNet]]
    }
  }
  return $targets
}

# view_insertion corner: the partition's own clock insertion delay in ps, rising, at the
# sharpest input edge, from the max_clock_tree_path arc of its timing view; empty without a view
proc view_insertion {corner} {
  global design
  set path $design(partition_views)/$design(partition)_$corner.lib
  if {![file exists $path]} {
    return ""
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> value]} {
    error "wiu: no max_clock_tree_path arc in $path"
  }
  return $value
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# report_clock_plan file: per quadrant, the mean clock arrival of the section's registers, of its
# instruction buffers and of the partition's registers (pin arrival plus the view's insertion), against
# the 30 ps and 40 ps bounds of the plan, and the latest register arrival against 650 ps
proc report_clock_plan {file} {
  global design
  set block [ord::get_db_block]
  set insertion [view_insertion slow]
  set quads [instances_of $design(partition)]
  set rams [dict create]
  foreach ram [instances_of $design(buffer_macro)] {
    set targets [read_data_targets $ram]
    dict lappend rams [[[lindex $targets 0] getInst] getName] $ram
  }
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [clock_port [$inst findITerm CLK]] eq "clk"} {
      lappend registers $inst
    }
  }

  set channel [open $file a]
  puts $channel "\n# Clock arrivals, slow corner, ps"
  set latest 0.0
  foreach quad $quads {
    set section_rams [dict get $rams [$quad getName]]
    set prefix [level_prefix [common_prefix {*}[lmap ram $section_rams {$ram getName}]]]
    set section_pins {}
    foreach inst $registers {
      if {[has_prefix [$inst getName] $prefix]} {
        lappend section_pins [get_pins [$inst getName]/CLK]
      }
    }
    set ram_pins [lmap ram $section_rams {get_pins [$ram getName]/rclk}]
    set spine [mean_arrival $section_pins]
    set buffers [mean_arrival $ram_pins]
    set pin [get_property [get_pins [$quad getName]/clk] arrival_max_rise]
    if {$insertion eq ""} {
      puts $channel [format "%s: section registers %.1f, buffers %.1f, partition pin %.1f, no view for the partition's own delay" \
        [$quad getName] $spine $buffers $pin]
      continue
    }
    set partition [expr {$pin + $insertion}]
    set latest [expr {max($latest, $partition)}]
    puts $channel [format "%s: section registers %.1f, buffers %.1f, partition registers %.1f (pin %.1f), partition less section %+.1f (within 30), buffers less partition %+.1f (within 40)" \
      [$quad getName] $spine $buffers $partition $pin [expr {$partition - $spine}] [expr {$buffers - $partition}]]
  }
  foreach inst $registers {
    set latest [expr {max($latest, [get_property [get_pins [$inst getName]/CLK] arrival_max_rise])}]
  }
  puts $channel [format "latest register arrival %.1f (at most 650)" $latest]
  close $channel
}

# Scan insertion by odb: flop swap after the floorplan, stitching after global placement

# scan_twin master_name: the scan flop that replaces a plain flop, and whether its output must be inverted back
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(SL|L|R)$} $master_name -> edge qn drive vt]} {
    return {}
  }
  return [list SDF${edge}x${drive}_ASAP7_75t_$vt [expr {$qn eq ""}]]
}

# scan_twin_map: dict from every plain flop master in the design to its scan twin, for area sums
proc scan_twin_map {} {
  set map {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    set twin [scan_twin $name]
    if {$twin ne ""} {
      dict set map $name [lindex $twin 0]
    }
  }
  return $map
}

# net_of block name: the net of that name, made if it is missing
proc net_of {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# port_net port: the net on a port, made and joined if the port has none
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [net_of $block $port]
    $bterm connect $net
  }
  return $net
}

# scan_swap scan_enable: swaps each plain flop for its scan twin with SE on the scan_enable port and SI open; returns the count
proc scan_swap {scan_enable} {
  global kit
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF} $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      lappend left [$inst getName]
      continue
    }
    lassign $twin twin_name invert
    set twin_master [$db findMaster $twin_name]
    if {$twin_master eq "NULL"} {
      error "scan: no master $twin_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D Q QN} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets $pin [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin_master $name]
    foreach pin {CLK D QN} {
      if {[dict exists $nets $pin]} {
        [$flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$flop findITerm SE] connect $enable_net

    # The twin of DFFHQx4 has only QN, so an inverter restores Q.
    if {$invert && [dict exists $nets Q]} {
      set inverted [net_of $block ${name}_qn]
      [$flop findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [$db findMaster $kit(inverter)] ${name}_q]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect [dict get $nets Q]
    }
    if {$status ne "NONE"} {
      $flop setLocation {*}$location
      $flop setPlacementStatus PLACED
    }
    incr swapped
  }
  if {[llength $left] > 0} {
    puts "scan: [llength $left] flops have no scan twin and stay off the chains, such as [lindex $left 0]"
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# remove_dead_drivers net: deletes the buffers and ties that drove only this net, back to the first shared net
proc remove_dead_drivers {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
}

# pin_y port: the y centre in dbu of a placed port
proc pin_y {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan_unstitch: takes every scan input off its chain and removes the scan-out buffers and the cells that fed only them
proc scan_unstitch {} {
  set block [ord::get_db_block]
  set flops {}
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend flops $inst
    } elseif {[string match scan_out_buffer_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  # Placement repair may have hung functional loads on a scan-out buffer's output, so
  # those go back onto the buffer's input before it is removed.
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
    }
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    remove_dead_drivers $input
  }
  foreach flop $flops {
    set input [$flop findITerm SI]
    set net [$input getNet]
    if {$net ne "NULL"} {
      $input disconnect
      remove_dead_drivers $net
    }
  }
}

# clock_net flop: name of the net on a flop's clock pin, or empty
proc clock_net {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# serpentine entries direction: entries of {inst x y} in x order (increasing or decreasing), grouped by clock net
# when group is clock, groups ordered by their mean x
proc serpentine {entries direction group} {
  set groups {}
  foreach entry $entries {
    set key [expr {$group eq "clock" ? [clock_net [lindex $entry 0]] : ""}]
    dict lappend groups $key $entry
  }
  set keyed {}
  dict for {key members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] [lsort -integer -$direction -index 1 $members]]
  }
  set order {}
  foreach item [lsort -integer -$direction -index 0 $keyed] {
    lappend order {*}[lindex $item 1]
  }
  return $order
}

# scan_stitch count in_bus out_bus ?avoid? ?file? ?group?: stitches the placed scan flops into count equal chains by
# location; avoid is a regular expression for flops that must not end a chain, file gets one line per flop, and
# group clock keeps flops of one clock net together
proc scan_stitch {count in_bus out_bus {avoid {}} {file {}} {group none}} {
  global kit
  set db [ord::get_db]
  set block [ord::get_db_block]

  # flops by height
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total scan flops for $count chains"
  }
  set flops [lsort -integer -index 2 $flops]

  # chain i takes the band of flops whose rank matches its scan-in pin's height
  set ports {}
  for {set i 0} {$i < $count} {incr i} {
    lappend ports [list $i [pin_y "${in_bus}\[$i\]"]]
  }
  set ports [lsort -integer -index 1 $ports]

  set chains {}
  set start 0
  for {set rank 0} {$rank < $count} {incr rank} {
    set size [expr {$total / $count + ($rank < $total % $count ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    # out along the upper half and back along the lower one, so both ends lie at the west edge
    set middle [expr {$size / 2}]
    set lower [serpentine [lrange $band 0 [expr {$middle - 1}]] decreasing $group]
    set upper [serpentine [lrange $band $middle end] increasing $group]
    set order {}
    foreach entry [concat $upper $lower] {
      lappend order [lindex $entry 0]
    }
    if {$avoid ne ""} {
      for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![regexp -- $avoid [[lindex $order $last] getName]]} {
          break
        }
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    dict set chains [lindex $ports $rank 0] $order
  }

  # wire each chain from its scan-in port to its scan-out port
  set buffer_master [$db findMaster $kit(buffer)]
  set lines {}
  foreach index [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $index]
    set previous [port_net "${in_bus}\[$index\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
      lappend lines "$index [$flop getName]"
    }

    # The RTL ties scan_out low until now: cut the tie and drive the port from the chain's last flop.
    set port "${out_bus}\[$index\]"
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      remove_dead_drivers $old
    }
    set kept [$block findNet $port]
    if {$kept ne "NULL"} {
      $kept rename "${port}_tie"
    }
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $index has [llength $order] flops"
  }

  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
  }
  return $chains
}

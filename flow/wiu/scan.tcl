# Scan chains of the top, stitched by location within one clock domain each

# clock_port iterm: the port whose clock reaches a flop's clock pin, through
# buffers, inverters and clock gates; empty if the trace ends elsewhere
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      } else {
        set inputs {}
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            lappend inputs $pin
          }
        }
        if {[llength $inputs] == 1} {
          set next [[lindex $inputs 0] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# stitch_top domains ?group?: stitches the scan flops of each clock domain into its own chains;
# domains is a list of {clock_port chain_indexes}, and every flop must be in one of them;
# group clock keeps the flops of one clock leaf together, ordered by the leaves' mean height
proc stitch_top {domains {group none}} {
  global design
  set block [ord::get_db_block]

  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    set box [$inst getBBox]
    dict lappend flops $port [list $inst [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach port [dict keys $flops] {
    if {[lsearch -index 0 $domains $port] < 0} {
      error "scan: [llength [dict get $flops $port]] flops clocked from '$port', which no chain takes"
    }
  }

  set lines {}
  foreach domain $domains {
    lassign $domain port indexes
    set members [lsort -integer -index 1 [dict get $flops $port]]

    # Bands of equal size by height, each to the chain whose scan-in pin is at that rank
    set ranked {}
    foreach index $indexes {
      lappend ranked [list $index [pin_y "$design(scan_in)\[$index\]"]]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set count [llength $indexes]
    set total [llength $members]
    set start 0
    for {set rank 0} {$rank < $count} {incr rank} {
      set index [lindex $ranked $rank 0]
      set size [expr {$total / $count + ($rank < $total % $count ? 1 : 0)}]
      set band [lrange $members $start [expr {$start + $size - 1}]]
      incr start $size
      set leaves [dict create]
      foreach entry $band {
        set key [expr {$group eq "clock" ? [clock_net [lindex $entry 0]] : ""}]
        dict lappend leaves $key $entry
      }
      set keyed {}
      dict for {key entries} $leaves {
        set sum 0
        foreach entry $entries {
          incr sum [lindex $entry 1]
        }
        lappend keyed [list [expr {$sum / [llength $entries]}] $entries]
      }
      set order {}
      foreach item [lsort -integer -index 0 $keyed] {
        foreach entry [lindex $item 1] {
          lappend order [lindex $entry 0]
        }
      }

      # A chain must not end on the first stage of a synchronizer.
      for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![regexp -- $design(scan_avoid) [[lindex $order $last] getName]]} {
          break
        }
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set previous [port_net "$design(scan_in)\[$index\]"]
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$output getNet]
        lappend lines "$index $port [$flop getName]"
      }

      # The RTL ties scan_out low until now. The chain's last flop drives the
      # port instead, through a buffer of its own, since its output may feed
      # logic as well.
      set out_port "$design(scan_out)\[$index\]"
      set bterm [$block findBTerm $out_port]
      set old [$bterm getNet]
      if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $old
      }
      set kept [$block findNet $out_port]
      if {$kept ne "NULL"} {
        $kept rename "${out_port}_tie"
      }
      set net [odb::dbNet_create $block $out_port]
      $bterm connect $net
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $design(port_buffer)] "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[[lindex $order end] getLocation]
      $buffer setPlacementStatus PLACED
      puts "scan: chain $index of $port has [llength $order] flops"
    }
  }

  set channel [open $design(build)/reports/scan_chains.txt w]
  puts $channel [join $lines "\n"]
  close $channel
}

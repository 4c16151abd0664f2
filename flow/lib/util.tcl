# Procs shared by the flow scripts of every level

# um value: microns to database units
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# dbu value: database units to microns
proc dbu {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# snap value step ?mode?: rounds value to a multiple of step (mode round, floor or ceil)
proc snap {value step {mode round}} {
  set steps [expr {double($value) / $step}]
  switch -- $mode {
    floor { set steps [expr {floor($steps)}] }
    ceil { set steps [expr {ceil($steps - 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $step}]
}

# find_insts master_pattern ?name_pattern?: instances whose master and name match the regular expressions
proc find_insts {master_pattern {name_pattern .*}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $master_pattern [[$inst getMaster] getName]] && [regexp -- $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# block_macros ?master_pattern?: instances of block masters, sorted by name
proc block_macros {{master_pattern .*}} {
  set by_name {}
  foreach inst [find_insts $master_pattern] {
    if {[[$inst getMaster] isBlock]} {
      dict set by_name [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend sorted [dict get $by_name $name]
  }
  return $sorted
}

# cell_area ?name_pattern? ?map?: standard-cell area in um2 of instances whose name matches, with masters replaced by dict map
proc cell_area {{name_pattern .*} {map {}}} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp -- $name_pattern [$inst getName]]} {
      continue
    }
    if {[dict exists $map [$master getName]]} {
      set master [$db findMaster [dict get $map [$master getName]]]
    }
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  return $area
}

# macro_area insts: area in um2 of the given block instances
proc macro_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  return $area
}

# save_stage dir name: writes name.odb, name.def and the netlist name.v into dir
proc save_stage {dir name} {
  check_driven
  file mkdir $dir
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
}

# check_driven: stops the stage on a signal net with loads and no driver
proc check_driven {} {
  set undriven {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    set drivers [llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      } else {
        incr drivers
      }
    }
    if {$loads > 0 && $drivers == 0} {
      lappend undriven [$net getName]
    }
  }
  if {[llength $undriven] > 0} {
    error "[llength $undriven] nets have loads and no driver, such as [lrange $undriven 0 4]"
  }
}

# vt_share tag: share in percent of standard cells of the given Vt tag (taps and fill left out)
proc vt_share {tag} {
  set total 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[kit_vt [$master getName]] eq $tag} {
      incr count
    }
  }
  if {$total == 0} {
    return 0.0
  }
  return [expr {100.0 * $count / $total}]
}

# report_stage file title: utilization, Vt mix and late and early timing of the loaded corner into a report
proc report_stage {file title} {
  set channel [open $file w]
  puts $channel "# $title"
  close $channel
  report_design_area >> $file
  set channel [open $file a]
  puts $channel "slvt_pct [format %.1f [vt_share SL]]"
  puts $channel "wns [format %.1f [sta::worst_slack -max]]"
  puts $channel "tns [format %.1f [sta::total_negative_slack -max]]"
  puts $channel "hold_wns [format %.1f [sta::worst_slack -min]]"
  close $channel
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

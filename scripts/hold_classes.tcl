# Hold endpoints of one database before hold repair, with the clock arrivals that set them

set root [file normalize [file dirname [info script]]/..]

foreach name {HOLD_LEVEL HOLD_DB HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_classes: $name is not set"
  }
}
set level $::env(HOLD_LEVEL)
set database [file normalize $::env(HOLD_DB)]
set out_dir [file normalize $::env(HOLD_OUT)]
set corner fast
if {[info exists ::env(HOLD_CORNER)]} {
  set corner $::env(HOLD_CORNER)
}
if {![file exists $database]} {
  error "hold_classes: no database $database"
}
set stage [file rootname [file tail $database]]
if {$stage ni {cts route}} {
  error "hold_classes: stage $stage is not timed here, give the cts or the route database"
}

# Level settings, with the build folder pointed at the database's own
switch -- $level {
  quad {
    set ::env(WIU_QUAD_SETTINGS) $root/flow/wiu5_quad/setup.tcl
    set ::env(WIU_QUAD_BUILD) [file dirname $database]
    set ::env(WIU_QUAD_SDC) $root/constraints/wiu5_quad.sdc
    source $root/flow/wiu_quad/setup.tcl
    open_stage [list $corner] $stage
  }
  top {
    set ::env(WIU_SETTINGS) $root/flow/wiu5/setup.tcl
    set ::env(WIU_BUILD) [file dirname $database]
    if {![info exists ::env(WIU_PARTITION_VIEWS)]} {
      error "hold_classes: WIU_PARTITION_VIEWS is not set, so the partitions' pins would go untimed"
    }
    source $root/flow/wiu/setup.tcl
    open_top [list $corner] $stage
  }
  default {
    error "hold_classes: unknown level $level (quad or top)"
  }
}
file mkdir $out_dir

# Hold cells out
# Buffers from hold repair carry the prefix hold. Removing them is exact only while wires are
# estimated from the placement, so the routed stages are timed as they stand.
set hold_cells [get_cells -quiet hold*]
set removed 0
if {$stage eq "cts"} {
  set removed [llength $hold_cells]
  if {$removed > 0} {
    remove_buffers $hold_cells
  }
}

# Parasitics and port budgets
proc load_parasitics {stage} {
  global kit
  switch -- $stage {
    cts { estimate_parasitics -placement }
    route { extract_parasitics -ext_model_file $kit(rcx) -for_timing }
  }
}
load_parasitics $stage
set ::clock_tree_built 1
read_sdc $design(sdc)
load_parasitics $stage

set period [get_property [lindex [get_clocks clk] 0] period]
set mean [mean_clock_arrival clk $corner]

# Clock path of every register and macro: leaf driver, depth and clock gate
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_source {net} {
  global clock_seen
  set key [$net getName]
  if {[dict exists $clock_seen $key]} {
    return [dict get $clock_seen $key]
  }
  set driver [clock_driver $net]
  if {$driver eq ""} {
    set found [list 0 -]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set input [$iterm getNet]
        break
      }
    }
    set found [list 0 -]
    if {$input ne ""} {
      set found [clock_source $input]
    }
    set gate [lindex $found 1]
    if {[string match ICG* $master]} {
      set gate [string map {\\ {}} [$inst getName]]
    }
    set found [list [expr {[lindex $found 0] + 1}] $gate]
  }
  dict set clock_seen $key $found
  return $found
}

set clock_seen {}
set clock_path {}
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    dict set blocks [string map {\\ {}} [$inst getName]] $master_name
  }
  set clock_pin ""
  if {[regexp {^(SDF|DFF|ASYNC)} $master_name]} {
    set clock_pin [$inst findITerm CLK]
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_pin $iterm
        break
      }
    }
  }
  if {$clock_pin eq "" || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [clock_driver $net]
  set leaf -
  set leaf_x 0
  set leaf_y 0
  if {$driver ne ""} {
    set leaf [string map {\\ {}} [[$driver getInst] getName]]
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
  }
  lassign [$inst getLocation] x y
  lassign [clock_source $net] depth gate
  set name [string map {\\ {}} [$inst getName]]
  dict set clock_path $name [list $master_name [[$clock_pin getMTerm] getName] $leaf [llength [$net getITerms]] $depth $gate \
    [format %.2f [dbu $x]] [format %.2f [dbu $y]] [format %.2f [dbu $leaf_x]] [format %.2f [dbu $leaf_y]]]
}

# Port registers: those that a data port reaches or that reach an output, scan ports aside
set scan_ports [get_ports -quiet {scan_in* scan_out* scan_en}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact $scan_ports $port] < 0} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $scan_ports $port] < 0} {
    lappend data_outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to $data_outputs -startpoints_only]] {
  set name [get_full_name $pin]
  if {[string first / $name] > 0} {
    dict set port_registers [file dirname $name] 1
  }
}

# Registers: clock arrival midway between early and late, against the mean
set clock_means {}
set channel [open $out_dir/registers.tsv w]
puts $channel [join {register master clock arrival offset port leaf leaf_fanout depth gate x y leaf_x leaf_y} \t]
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [get_property $pin instance]]
  if {![dict exists $clock_path $inst]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  lassign [dict get $clock_path $inst] master clock_pin leaf fanout depth gate x y leaf_x leaf_y
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  if {![dict exists $clock_means $clock]} {
    dict set clock_means $clock [mean_clock_arrival $clock $corner]
  }
  set offset [expr {$arrival - [dict get $clock_means $clock]}]
  puts $channel [join [list $inst $master $clock [format %.2f $arrival] [format %.2f $offset] \
    [dict exists $port_registers $inst] $leaf $fanout $depth $gate $x $y $leaf_x $leaf_y] \t]
}
close $channel

# Hold endpoints under the repair's margin
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return [get_property $pin direction]
  }
  global blocks
  set inst [get_property $pin instance]
  if {[dict exists $blocks [get_full_name $inst]]} {
    return macro
  }
  set cell [get_property $inst ref_name]
  set port [get_property [get_property $pin liberty_port] name]
  if {[string match ICG* $cell]} {
    return gate
  }
  return [string tolower $port]
}

proc clock_fields {name} {
  global clock_path
  if {[dict exists $clock_path $name]} {
    lassign [dict get $clock_path $name] master clock_pin leaf fanout depth gate
    return [list $clock_pin $leaf $gate]
  }
  return {- - -}
}

set margin $design(hold_margin)
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
set channel [open $out_dir/endpoints.tsv w]
puts $channel [join {endpoint end_kind startpoint start_kind slack launch capture skew data \
  launch_leaf launch_gate capture_leaf capture_gate} \t]
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start_kind [pin_kind $start_pin]
  set end_kind [pin_kind $end_pin]
  set points [get_property $end points]
  set first [lindex $points 0]
  set capture [expr {[$end target_clk_arrival] * 1e12}]
  set launch [get_property $first arrival]
  if {$start_kind in {input inout}} {
    set start [get_full_name $start_pin]
  } else {
    set start [get_full_name [get_property $start_pin instance]]
  }
  set endpoint [get_full_name $end_pin]
  lassign [clock_fields $start] clock_pin launch_leaf launch_gate
  lassign [clock_fields [file dirname $endpoint]] - capture_leaf capture_gate
  if {$clock_pin ne "-"} {
    set launch [get_property [get_pins $start/$clock_pin] arrival_min_rise]
  }
  set data [expr {[$end data_arrival_time] * 1e12 - $launch}]
  puts $channel [join [list $endpoint $end_kind $start $start_kind [format %.2f [get_property $end slack]] \
    [format %.2f $launch] [format %.2f $capture] [format %.2f [expr {$capture - $launch}]] [format %.2f $data] \
    $launch_leaf $launch_gate $capture_leaf $capture_gate] \t]
}
close $channel

# Summary figures
set channel [open $out_dir/summary.tsv w]
puts $channel "level\t$level"
puts $channel "stage\t$stage"
puts $channel "corner\t$corner"
puts $channel "period\t$period"
puts $channel "hold_cells_removed\t$removed"
puts $channel "hold_cells_left\t[llength [get_cells -quiet hold*]]"
puts $channel "mean_arrival\t[format %.2f $mean]"
puts $channel "margin\t$margin"
puts $channel "endpoints_under_margin\t[llength $ends]"
puts $channel "worst_hold\t[format %.2f [sta::worst_slack -min]]"
close $channel
report_clock_latency > $out_dir/clock_latency.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $out_dir/worst_hold.rpt
puts "hold_classes: [llength $ends] endpoints under $margin ps, worst [format %.1f [sta::worst_slack -min]] ps, into $out_dir"

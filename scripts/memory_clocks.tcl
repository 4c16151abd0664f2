# Memory clock arrivals against the registers they exchange data with, and the hold cells at the memories' inputs
# MEMORY_LEVEL=wiu_quad|wiu MEMORY_STAGE=route MEMORY_REPORT=FILE [MEMORY_BUILD=DIR] openroad -exit scripts/memory_clocks.tcl

set level $::env(MEMORY_LEVEL)
set stage $::env(MEMORY_STAGE)
set report_file $::env(MEMORY_REPORT)
set root [file normalize [file dirname [info script]]/..]
if {[info exists ::env(MEMORY_BUILD)]} {
  set ::env(WIU_QUAD_BUILD) $::env(MEMORY_BUILD)
  set ::env(WIU_BUILD) $::env(MEMORY_BUILD)
}
source $root/flow/$level/setup.tcl
if {$level eq "wiu_quad"} {
  open_stage slow $stage
} else {
  open_top slow $stage
}
set ::clock_tree_built 1
read_sdc $design(sdc)
set spef $design(build)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  extract_parasitics -ext_model_file $kit(rcx)
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "memory_clocks: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Mean arrival of the clk registers, the reference of the port budgets
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "direction == input && is_clock"] {
  if {[string match *u_macro/* [get_full_name $pin]]} continue
  set total [expr {$total + [arrival $pin]}]
  incr count
}
if {$count == 0} {
  error "memory_clocks: no clk registers"
}
set mean [expr {$total / $count}]

# Hold cells: repair buffers named hold* in the fan-in chain of a memory input
proc hold_cells {pin} {
  set cells 0
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match hold* [get_full_name $cell]]} break
    incr cells
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $cells
}

set out [open $report_file w]
puts $out "# $level $stage, slow corner: memory clock pins against the mean clk register arrival of [format %.1f $mean] ps ($count registers)"
puts $out [format "%-48s %8s %8s %9s %9s %9s %9s %6s" pin arrival "-mean" "read ps" "capture" "in ps" "launch" holds]
set rows 0
foreach pin [get_pins *u_macro/*clk] {
  set name [get_full_name $pin]
  set instance [get_cells -of_objects $pin]
  set here [arrival $pin]

  # worst path launched by this clock pin, and the capturing register's arrival
  set read_slack "-"
  set capture "-"
  set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1]
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    set read_slack [format %.1f [get_property $path slack]]
    set end_clock [get_pins -quiet -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "is_clock"]
    if {[llength $end_clock] == 1} {
      set capture [format %.1f [arrival $end_clock]]
    }
  }

  # worst path into this clock pin's inputs, and the launching register's arrival
  set in_slack "-"
  set launch "-"
  set port [string index [get_property $pin lib_pin_name] 0]
  set inputs {}
  foreach input [get_pins -of_objects $instance -filter "direction == input && !is_clock"] {
    if {$port eq "c" || [string index [get_property $input lib_pin_name] 0] eq $port} {
      lappend inputs $input
    }
  }
  set paths [find_timing_paths -to $inputs -path_delay max -group_path_count 1]
  foreach path $paths {
    set in_slack [format %.1f [get_property $path slack]]
    set start [get_property $path startpoint]
    set start_clock [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "is_clock"]
    if {[llength $start_clock] == 1} {
      set launch [format %.1f [arrival $start_clock]]
    }
  }

  # hold cells at the data inputs clocked by this pin
  set holds 0
  foreach input $inputs {
    incr holds [hold_cells $input]
  }
  puts $out [format "%-48s %8.1f %+8.1f %9s %9s %9s %9s %6d" $name $here [expr {$here - $mean}] $read_slack $capture $in_slack $launch $holds]
  incr rows
}
if {$rows == 0} {
  error "memory_clocks: no memory clock pins"
}
close $out
puts "memory_clocks: $rows memory clock pins written to $report_file"

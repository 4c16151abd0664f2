# Flat timing of the unit across its four partition instances, one mode and one corner a session

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat_timing: $name is not set"
  }
  return $default
}

set root [file normalize [file dirname [info script]]/..]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_netlist [file normalize [setting FLAT_TOP_NETLIST]]
set top_spef [file normalize [setting FLAT_TOP_SPEF]]
set partition_netlist [file normalize [setting FLAT_PARTITION_NETLIST]]
set partition_spef [file normalize [setting FLAT_PARTITION_SPEF]]
set sdc [file normalize [setting FLAT_SDC $root/constraints/wiu.sdc]]
set top_module [setting FLAT_TOP_MODULE wiu]
set partition_module [setting FLAT_PARTITION_MODULE wiu_quad]
set partition_sdc [file normalize [setting FLAT_PARTITION_SDC $root/constraints/$partition_module.sdc]]
set out [file normalize [setting FLAT_OUT]]
set instances {u_quad0 u_quad1 u_quad2 u_quad3}
if {$mode ni {func shift}} {
  error "flat_timing: unknown mode $mode"
}
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc $partition_sdc] {
  if {![file exists $file]} {
    error "flat_timing: missing $file"
  }
}
file mkdir $out
file delete -force $out/session.json
set_thread_count [setting FLAT_THREADS 1]
set started [clock seconds]

# Cell and macro Liberty of the corner
source $root/flow/lib/kit.tcl
set macros {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x28}
foreach lib [kit_libs $corner {L SL} $macros] {
  read_liberty $lib
}

# Netlists of both levels. The partition's module must be in the link, so
# its Liberty view, if any, is never read here.
read_verilog $top_netlist
read_verilog $partition_netlist
link_design $top_module

foreach instance $instances {
  set cell [get_cells $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $partition_module
      || ![get_property $cell is_hierarchical]} {
    error "flat_timing: $instance is not linked as the hierarchical module $partition_module"
  }
}

# Fill, taps and decaps have no Liberty and become empty boxes. Any other
# cell without timing would leave paths out, so it stops the run.
set boxes 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} {
    continue
  }
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [get_property $cell ref_name]]} {
    error "flat_timing: [get_full_name $cell] ([get_property $cell ref_name]) has no timing model"
  }
  incr boxes
}

# Parasitics of each level
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}

# Constraints of the mode
set ::clock_tree_built 1
set ::WIU_MODE $mode
source $sdc

# The unit's SDC derates only the macros it instantiates itself. The
# partition's register-file and list macros also have a typical view alone,
# so they get the derates that the partition's own SDC gives them, read from
# its typical_only lines. The rest of that SDC is for the partition alone.
set channel [open $partition_sdc]
set partition_text [read $channel]
close $channel
if {![regexp -line {^set typical_only \[get_lib_cells \{([^\}]+)\}\]\s*$} $partition_text -> macro_patterns]} {
  error "flat_timing: $partition_sdc names no typical_only macros"
}
set partition_macros [get_lib_cells $macro_patterns]
if {[llength $partition_macros] == 0} {
  error "flat_timing: no library cell matches $macro_patterns of $partition_sdc"
}
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side -cell_delay (\\S+) \\\$typical_only\\s*\$" $partition_text -> derate]} {
    error "flat_timing: $partition_sdc has no $side derate of its typical_only macros"
  }
  set_timing_derate -$side -cell_delay $derate $partition_macros
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $out/unannotated.txt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: no count in report_parasitic_annotation"
}

# An output left open (an adder's unused carry, say) has no net to annotate.
# A driver with loads and no parasitics is timed without its wire.
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "flat_timing: cannot find the unannotated driver $name"
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq "" || [llength [get_pins -of_objects $net]] < 2} {
    incr unloaded
  } else {
    lappend loaded [get_full_name $pin]
  }
}
if {$unloaded + [llength $loaded] != $unannotated + $partial} {
  error "flat_timing: read [expr {$unloaded + [llength $loaded]}] of [expr {$unannotated + $partial}] unannotated drivers"
}

# Worst paths
proc worst_path {side} {
  with_output_to_variable text {report_checks -path_delay $side -sort_by_slack -group_path_count 1 -digits 1}
  set start ""
  set end ""
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  return [list $start $end]
}

proc violations {side} {
  with_output_to_variable text {
    report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end
  }
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set setup_count [violations max]
lassign [worst_path max] setup_start setup_end
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set hold_count [violations min]
lassign [worst_path min] hold_start hold_end

set title "$top_module flat, $mode mode, $corner corner"
set channel [open $out/paths.rpt w]
puts $channel "# $title: worst setup and hold paths"
close $channel
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $out/paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $out/paths.rpt

# Clock arrival at the registers of each level
# A register's arrival is the middle of its early and late arrival, as the
# port budgets count it. Macros and clock gates are no sinks of the tree.
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "flat_timing: no clock arrival at [get_full_name $pin]"
  }
  set level top
  regexp {^(u_quad[0-3])/} [get_full_name $pin] -> level
  dict lappend arrivals $level [list [expr {($early + $late) / 2.0}] $late [get_full_name $pin]]
}
foreach level [concat top $instances] {
  if {![dict exists $arrivals $level]} {
    error "flat_timing: no clk register found in $level"
  }
}

set channel [open $out/clock.rpt w]
puts $channel "# $title: clock latency and skew as the timer reports them"
close $channel
report_clock_latency -clock clk -digits 1 >> $out/clock.rpt
report_clock_skew -setup -clock clk -digits 1 >> $out/clock.rpt
report_clock_skew -hold -clock clk -digits 1 >> $out/clock.rpt

# Slack through each partition port in each instance
set ports {}
foreach pin [get_pins u_quad0/*] {
  set name [get_property $pin name]
  if {$name ne "clk"} {
    lappend ports [list $name [get_property $pin direction]]
  }
}
set ports [lsort -dictionary -index 0 $ports]

proc slack_of {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [format %.1f $value]
}

set channel [open $out/ports.tsv w]
puts -nonewline $channel "port\tdirection"
foreach side {setup hold} {
  foreach instance $instances {
    puts -nonewline $channel "\t${side}_$instance"
  }
}
puts $channel ""
foreach port $ports {
  lassign $port name direction
  puts -nonewline $channel "$name\t$direction"
  foreach side {max min} {
    foreach instance $instances {
      puts -nonewline $channel "\t[slack_of [get_pins $instance/$name] $side]"
    }
  }
  puts $channel ""
}
close $channel

# Session record
proc json_text {value} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $value]\""
}

proc json_number {value} {
  if {$value eq ""} {
    return null
  }
  return [format %.2f $value]
}

proc level_json {entries} {
  set means [lmap entry $entries {lindex $entry 0}]
  set lates [lmap entry $entries {lindex $entry 1}]
  set first [lindex [lsort -real -index 0 $entries] 0]
  set last [lindex [lsort -real -index 0 $entries] end]
  set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  return [format {{"registers": %d, "mean_ps": %s, "earliest_ps": %s, "latest_ps": %s, "latest_late_ps": %s, "earliest_pin": %s, "latest_pin": %s}} \
    [llength $entries] [json_number $mean] [json_number [lindex $first 0]] [json_number [lindex $last 0]] \
    [json_number [tcl::mathfunc::max {*}$lates]] [json_text [lindex $first 2]] [json_text [lindex $last 2]]]
}

set all {}
set levels {}
foreach level [concat top $instances] {
  set entries [dict get $arrivals $level]
  lappend all {*}$entries
  lappend levels "[json_text $level]: [level_json $entries]"
}
set spread [expr {[lindex [lsort -real -index 0 $all] end 0] - [lindex [lsort -real -index 0 $all] 0 0]}]
set insertion [tcl::mathfunc::max {*}[lmap entry $all {lindex $entry 1}]]

set lines {}
lappend lines "\"mode\": [json_text $mode]" "\"corner\": [json_text $corner]"
lappend lines "\"inputs\": {\"top_netlist\": [json_text $top_netlist], \"top_spef\": [json_text $top_spef],\
 \"partition_netlist\": [json_text $partition_netlist], \"partition_spef\": [json_text $partition_spef], \"sdc\": [json_text $sdc]}"
lappend lines "\"empty_boxes\": $boxes" "\"unannotated_open_outputs\": $unloaded"
lappend lines "\"unannotated_loaded_drivers\": \[[join [lmap name $loaded {json_text $name}] {, }]\]"
lappend lines "\"setup\": {\"wns_ps\": [json_number $setup_wns], \"tns_ps\": [json_number $setup_tns],\
 \"violations\": $setup_count, \"startpoint\": [json_text $setup_start], \"endpoint\": [json_text $setup_end]}"
lappend lines "\"hold\": {\"wns_ps\": [json_number $hold_wns], \"tns_ps\": [json_number $hold_tns],\
 \"violations\": $hold_count, \"startpoint\": [json_text $hold_start], \"endpoint\": [json_text $hold_end]}"
lappend lines "\"clock\": {\"insertion_ps\": [json_number $insertion], \"skew_ps\": [json_number $spread],\
 \"levels\": {[join $levels {, }]}}"
lappend lines "\"ports\": [json_text $out/ports.tsv]" "\"seconds\": [expr {[clock seconds] - $started}]"
lappend lines "\"complete\": true"

set channel [open $out/session.json.tmp w]
puts $channel "{\n  [join $lines ",\n  "]\n}"
close $channel
file rename -force $out/session.json.tmp $out/session.json
puts "flat_timing: $title, setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps,\
 insertion [format %.1f $insertion] ps, skew [format %.1f $spread] ps"

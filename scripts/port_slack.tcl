# Partition-side slack of every port of wiu_quad against its budget, one corner a session

source [file dirname [file normalize [info script]]]/../flow/wiu_quad/setup.tcl

set corner $::env(PORT_SLACK_CORNER)
set out [file normalize $::env(PORT_SLACK_OUT)]
set spef $design(build)/route.spef
foreach file [list $design(build)/route.odb $spef $design(sdc)] {
  if {![file exists $file]} {
    error "port_slack: missing $file"
  }
}
file mkdir $out
file delete -force $out/ports.tsv
set design(threads) [expr {[info exists ::env(PORT_SLACK_THREADS)] ? $::env(PORT_SLACK_THREADS) : 1}]

# Routed database with the functional constraints, as the route stage times it
set design(sdc_vars) {WIU_MODE func}
open_stage $corner route
read_spef $spef
set ::clock_tree_built 1
read_sdc $design(sdc)

# The SDC picks the register at the mean arrival once the wires are known,
# and its set_load on the outputs counts only after the SPEF is read again.
read_spef $spef

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "port_slack: no count in report_parasitic_annotation"
}

# Slack of each port
set side [dict get {slow max fast min typical max} $corner]
set channel [open $out/ports.tsv.part w]
puts $channel "port\tdirection\tslack_ps"
set count 0
set ports {}
foreach port [get_ports *] {
  lappend ports [list [get_full_name $port] $port]
}
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry name port
  set direction [get_property $port direction]
  if {$name eq "clk" || $direction ni {input output}} {
    continue
  }
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    set slack ""
  } else {
    set slack [format %.1f $slack]
  }
  puts $channel "$name\t$direction\t$slack"
  incr count
}
close $channel

set channel [open $out/session.txt w]
puts $channel "corner $corner"
puts $channel "side $side"
puts $channel "database $design(build)/route.odb"
puts $channel "spef $spef"
puts $channel "sdc $design(sdc)"
puts $channel "unannotated_drivers $unannotated"
puts $channel "mean_arrival_ps [format %.1f [mean_clock_arrival clk]]"
puts $channel "worst_slack_ps [format %.1f [sta::worst_slack -$side]]"
puts $channel "ports $count"
close $channel
file rename -force $out/ports.tsv.part $out/ports.tsv

# Slew, load and port buffers of a routed partition, on its extracted wires, ahead of the sign-off

source [file dirname [info script]]/setup.tcl
set stage $::env(WIU_QUAD_CHECK_STAGE)
set report $design(build)/reports/electrical_$stage.rpt
open_stage {slow fast} $stage
set ::clock_tree_built 1
read_sdc $design(sdc)
foreach corner {slow fast} {
  read_spef -corner $corner $design(build)/$stage.spef
}

# Limits of the libraries at both corners
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators > $report

# Every port meets one buffer or inverter and nothing else. The clock has its tree.
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    lappend bare [$bterm getName]
  } elseif {![regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend bare [$bterm getName]
  }
}

set channel [open $report a]
puts $channel "slew_misses $slew_misses"
puts $channel "load_misses $load_misses"
puts $channel "ports_without_buffer [llength $bare] [lrange $bare 0 19]"
close $channel
puts "electrical: $slew_misses slew and $load_misses load misses, [llength $bare] ports without a buffer ($report)"
if {$slew_misses > 0 || $load_misses > 0 || [llength $bare] > 0} {
  error "electrical: the routed $design(name) breaks its slew, load or port-buffer rules, see $report"
}

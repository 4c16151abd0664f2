# Synthesis of one level with gatesyn
# gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS ?NAME=VALUE ...?

lassign $argv level out_dir threads
set overrides [lrange $argv 3 end]
if {$level ni {wiu_quad wiu wiu_eco wiu5_quad wiu5}} {
  error "synth.tcl: level must be wiu_quad, wiu, wiu_eco, wiu5_quad or wiu5, not '$level'"
}
# The ECO level is the unit top built from its patched sources. The five-collector
# derivative's partition and top are wiu5_quad and wiu5.
set top [expr {$level eq "wiu_eco" ? "wiu" : $level}]
set partition [expr {$top eq "wiu5" ? "wiu5_quad" : "wiu_quad"}]
set is_partition [expr {$top in {wiu_quad wiu5_quad}}]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Slow corner. LVT comes first, so flops and clock buffers are LVT, and SLVT
# is taken only where LVT misses the clock.
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [lsort [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
}
if {$is_partition} {
  set macros {fakeregfile_128x64 fakeregfile_32x46}
} else {
  set macros {fakeregfile_64x64 fakeram7_64x28}
}
foreach macro $macros {
  read_liberty $platform/$macro.lib
}

# Scan flops are swapped in after the floorplan, so none is mapped here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# Sources, as the design description lists them
set channel [open $root/designs/$level.json]
set description [read $channel]
close $channel
if {![regexp {"files":\s*\[([^\]]*)\]} $description -> quoted]} {
  error "synth.tcl: no file list in designs/$level.json"
}
set rtl_files {}
foreach name [regexp -all -inline {"[^"]+"} $quoted] {
  lappend rtl_files $root/[string trim $name {"}]
}
foreach override $overrides {
  read_rtl -parameter $override
}
if {!$is_partition} {
  # The partition is a hardened block. Its timing view, once the partition's
  # flow has written one, replaces the black box's guessed port times.
  read_rtl -blackbox $partition
  if {[info exists ::env(WIU_QUAD_LIB)] && [file exists $::env(WIU_QUAD_LIB)]} {
    read_liberty $::env(WIU_QUAD_LIB)
  }
}
read_rtl -top $top {*}$rtl_files

# Registers keep their names and polarity for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
if {$is_partition} {
  set_reset_inputs rst_n
}

# Slices and spine sections keep their hierarchy, so that every cell name
# starts with its instance path and the floorplan can find them by query.
if {$is_partition} {
  set_keep_hierarchy wiu_quad_slice
} else {
  set_keep_hierarchy wiu_spine_section
}

set ::WIU_MODE func
# The constraints that the design description names for the flow
if {![regexp {"flow":\s*\{[^\}]*"sdc":\s*\[\s*"([^"]+)"} $description -> sdc_file]} {
  error "synth.tcl: no flow SDC in designs/$level.json"
}
read_sdc -read_dir /opt/signoff $root/$sdc_file

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/synth.v

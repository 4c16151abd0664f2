# Hand-off constraints of one level and mode, read as the sign-off reads them and written out

foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out [file normalize $::env(HANDOFF_OUT)]
# A derivative level runs its base level's setup with its own settings file
# (WIU_QUAD_SETTINGS or WIU_SETTINGS), which renames the design.
set base_levels {wiu_quad wiu_quad wiu wiu wiu5_quad wiu_quad wiu5 wiu}
if {![dict exists $base_levels $level]} {
  error "handoff: unknown level $level"
}
if {$mode ni {func shift}} {
  error "handoff: unknown mode $mode"
}
set base [dict get $base_levels $level]
source [file dirname [info script]]/../$base/setup.tcl
if {$design(name) ne $level} {
  error "handoff: the settings name the level $design(name), not $level"
}
# The routed stage: route, or eco for the unit after its ECO (with WIU_BUILD at the ECO's folder)
set stage [expr {[info exists ::env(HANDOFF_STAGE)] && $::env(HANDOFF_STAGE) ne "" ? $::env(HANDOFF_STAGE) : "route"}]
set_thread_count 1

# All three corners are loaded, so that each port budget's reference register
# is the one nearest the mean arrival at every corner and one file serves all.
set corners {slow typical fast}
read_kit $corners $design(vts) $design(macros)
if {$base eq "wiu"} {
  read_lef $design(partition_views)/$design(partition).lef
  foreach corner $corners {
    set view $design(partition_views)/$design(partition)_$corner.lib
    if {![file exists $view]} {
      error "handoff: missing partition view $view"
    }
    read_liberty -corner $corner $view
  }
}
read_db $design(build)/$stage.odb
if {[[ord::get_db_block] getName] ne $level} {
  error "handoff: $design(build)/$stage.odb holds [[ord::get_db_block] getName], not $level"
}
extract_parasitics -for_timing -ext_model_file $kit(rcx)

# The routed tree is in place and the mode is set as a variable, as for the sign-off.
set ::clock_tree_built 1
set ::WIU_MODE $mode
read_sdc $design(sdc)

file mkdir $out
set path $out/${level}_$mode.sdc
write_sdc -digits 4 $path

# write_sdc names the slow corner's library on each port driver, which a
# session of another corner has not loaded, so the library is taken out again.
set channel [open $path]
set text [read $channel]
close $channel
set drivers [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
if {[regexp -line {^set_driving_cell .*-library } $text]} {
  error "handoff: a port driver in $path still names its library"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "handoff: $drivers port drivers written without their library"

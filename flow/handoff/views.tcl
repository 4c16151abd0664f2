# Hand-off timing model of one level at one corner, and in the slow session the unit's abstract

foreach name {HANDOFF_LEVEL HANDOFF_CORNER HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out [file normalize $::env(HANDOFF_OUT)]
# A derivative level runs its base level's setup with its own settings file
# (WIU_QUAD_SETTINGS or WIU_SETTINGS), which renames the design.
set base_levels {wiu_quad wiu_quad wiu wiu wiu5_quad wiu_quad wiu5 wiu}
if {![dict exists $base_levels $level]} {
  error "handoff: unknown level $level"
}
set base [dict get $base_levels $level]
source [file dirname [info script]]/../$base/setup.tcl
if {$design(name) ne $level} {
  error "handoff: the settings name the level $design(name), not $level"
}
# The routed stage: route, or eco for the unit after its ECO (with WIU_BUILD at the ECO's folder)
set stage [expr {[info exists ::env(HANDOFF_STAGE)] && $::env(HANDOFF_STAGE) ne "" ? $::env(HANDOFF_STAGE) : "route"}]
set design(threads) [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 1}]

# One corner a session, from the functional constraints without port drivers:
# with several corners loaded every view takes the slow clock-to-output, and a
# driver would be counted into every arc.
if {$base eq "wiu_quad"} {
  set design(sdc_vars) {WIU_MODE func WIU_VIEW 1}
  open_stage $corner $stage
  set ::clock_tree_built 1
  read_sdc $design(sdc)
} else {
  # The unit is linked with the hand-off's own partition views, and a corner
  # without one would leave every path through a partition out of the model.
  foreach view [list $design(partition_views)/$design(partition).lef $design(partition_views)/$design(partition)_$corner.lib] {
    if {![file exists $view]} {
      error "handoff: missing partition view $view"
    }
  }

  # The unit's SDC sets a driver on every input and has no switch to leave
  # it out, so set_driving_cell does nothing while the SDC is read here.
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {
    incr ::handoff_drivers
  }
  set ::handoff_drivers 0
  set design(sdc_vars) {WIU_MODE func}
  open_top $corner $stage
  set ::clock_tree_built 1
  read_sdc $design(sdc)
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
  if {$::handoff_drivers == 0} {
    error "handoff: the unit's SDC set no port driver, so the workaround above has nothing to hold back"
  }
  puts "handoff: $::handoff_drivers set_driving_cell lines of the unit's SDC left out"
}
if {[[ord::get_db_block] getName] ne $level} {
  error "handoff: $design(build)/$stage.odb holds [[ord::get_db_block] getName], not $level"
}
extract_parasitics -for_timing -ext_model_file $kit(rcx)

file mkdir $out
write_timing_model -library_name $design(name)_$corner -cell_name $design(name) $out/$design(name)_$corner.lib
if {$base eq "wiu" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design(name).lef
}

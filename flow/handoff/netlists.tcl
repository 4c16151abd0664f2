# Hand-off netlists of one level's routed database: logical, and physical with every cell and supply

foreach name {HANDOFF_LEVEL HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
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
set_thread_count 1

read_db $design(build)/$stage.odb
if {[[ord::get_db_block] getName] ne $level} {
  error "handoff: $design(build)/$stage.odb holds [[ord::get_db_block] getName], not $level"
}

# Fill, decaps and taps have no logic and no Liberty, so the logical netlist leaves them out.
file mkdir $out
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_physical.v

# Hand-off netlists of one level's routed database: logical, and physical with every cell and supply

foreach name {HANDOFF_LEVEL HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
set out [file normalize $::env(HANDOFF_OUT)]
if {$level ni {wiu_quad wiu}} {
  error "handoff: unknown level $level"
}
source [file dirname [info script]]/../$level/setup.tcl
# The routed stage: route, or eco for the unit after its ECO (with WIU_BUILD at the ECO's folder)
set stage [expr {[info exists ::env(HANDOFF_STAGE)] && $::env(HANDOFF_STAGE) ne "" ? $::env(HANDOFF_STAGE) : "route"}]
set_thread_count 1

read_db $design(build)/$stage.odb

# Fill, decaps and taps have no logic and no Liberty, so the logical netlist leaves them out.
file mkdir $out
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_physical.v

# wiu_quad abstract for the top: LEF and a timing view of one corner, from a saved stage

source [file dirname [info script]]/setup.tcl
set corner $::env(WIU_QUAD_CORNER)
set stage $::env(WIU_QUAD_VIEW_STAGE)
set views $design(build)/views

# One corner a session, from the functional SDC without port drivers: with several corners loaded
# every view takes the slow clock-to-output, and a driver would be counted into every arc.
set design(sdc_vars) {WIU_MODE func WIU_VIEW 1}
open_stage $corner $stage
if {$stage in {cts route}} {
  set ::clock_tree_built 1
  read_sdc $design(sdc)
}
if {$stage eq "route"} {
  extract_parasitics -for_timing -ext_model_file $kit(rcx)
} else {
  estimate_parasitics -placement
}

file mkdir $views
write_timing_model -library_name $design(name)_$corner -cell_name $design(name) $views/$design(name)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design(name).lef
}

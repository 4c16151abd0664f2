# wiu_quad ECO round on the routed database: edits, timing repair, and routing of the nets they touched.
# WIU_QUAD_ECO names a Tcl file of edits and WIU_QUAD_SPEF_DIR a folder of sign-off's slow.spef and fast.spef;
# both are optional.

source [file dirname [info script]]/setup.tcl
open_stage {slow fast} route
set ::clock_tree_built 1
read_sdc $design(sdc)
set block [ord::get_db_block]

if {[info exists ::env(WIU_QUAD_SPEF_DIR)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(WIU_QUAD_SPEF_DIR)/$corner.spef
  }
} else {
  extract_parasitics -for_timing -ext_model_file $kit(rcx)
}
report_stage $design(build)/reports/eco_before.rpt "$design(name) before the ECO round"

# Standing cells are locked, so that only new and resized cells move.
set masters {}
set locked {}
remove_fillers
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
if {[info exists ::env(WIU_QUAD_ECO)]} {
  source $::env(WIU_QUAD_ECO)
}
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin $design(hold_margin)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on new or resized cells lose their wires, so the router redoes them whole.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $design(build)/reports/eco_drc.rpt \
  -bottom_routing_layer $design(min_layer) \
  -top_routing_layer $design(max_layer)
filler_placement $design(fill)
global_connect
check_placement
save_stage $design(build) eco

extract_parasitics -for_timing -ext_model_file $kit(rcx)
report_stage $design(build)/reports/eco.rpt "$design(name) after the ECO round, extracted wires"

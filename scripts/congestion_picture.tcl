# Congestion map of a placed DEF: openroad -exit scripts/congestion_picture.tcl, with QT_QPA_PLATFORM=offscreen
# and LAYOUT_DEF, LAYOUT_PNG, LAYOUT_LEFS (space-separated) and LAYOUT_LAYERS (signal layers, as M2-M6)
# in the environment; LAYOUT_WIDTH sets the pixels.

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The map shows the global router's use of each gcell's tracks, so the DEF is routed globally here
# on the flow's signal layers. Macros show as full, since they block the lower layers.
set_routing_layers -signal $::env(LAYOUT_LAYERS) -clock $::env(LAYOUT_LAYERS)
global_route -allow_congestion

set width 700
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
set options {}
foreach {control value} {
  Nets/Signal false
  Nets/Clock false
  Nets/Power false
  Nets/Ground false
  Tracks/Pref false
  Tracks/Non\ Pref false
  Misc/Instances/Names false
  Misc/Scale\ bar true
  Heat\ Maps/Routing\ Congestion true
} {
  lappend options -display_option [list $control $value]
}
save_image -width $width {*}$options $::env(LAYOUT_PNG)

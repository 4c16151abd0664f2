# Layout picture of a DEF: openroad -exit scripts/layout_picture.tcl, with QT_QPA_PLATFORM=offscreen and
# LAYOUT_DEF, LAYOUT_PNG and LAYOUT_LEFS (space-separated) in the environment; LAYOUT_WIDTH sets the pixels.

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width 1600
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}

# cells, macros and pins; wiring, tracks and names stay off so the placement reads clearly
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
} {
  lappend options -display_option [list $control $value]
}

save_image -width $width {*}$options $::env(LAYOUT_PNG)

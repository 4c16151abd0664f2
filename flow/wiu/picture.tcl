# Picture of a stage of the top: openroad -exit picture.tcl with WIU_DEF and WIU_PNG set

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_lef $::env(WIU_QUAD_LEF)
read_def $::env(WIU_DEF)

# Signal routing is hidden so that cells, regions and the grid stay visible.
# WIU_AREA, in microns, gives a detail instead of the whole die, and
# WIU_RESOLUTION the microns a pixel of the whole die (0.25).
set options {}
foreach {control value} {
  {Nets/Signal} false
  {Nets/Clock} false
  {Misc/Instances/Names} false
  {Nets/Power} false
  {Nets/Ground} false
} {
  lappend options -display_option [list $control $value]
}
if {[info exists ::env(WIU_AREA)]} {
  save_image -area $::env(WIU_AREA) -width 1000 {*}$options $::env(WIU_PNG)
} else {
  set resolution 0.25
  if {[info exists ::env(WIU_RESOLUTION)]} {
    set resolution $::env(WIU_RESOLUTION)
  }
  save_image -resolution $resolution {*}$options $::env(WIU_PNG)
}

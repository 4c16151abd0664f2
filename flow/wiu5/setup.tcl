# wiu5: settings of the five-collector unit top's physical flow. The top runs the stage scripts of
# flow/wiu, whose setup.tcl sources this file (WIU_SETTINGS); what is not set here is the 1.x top's.

set design(name) wiu5
set design(partition) wiu5_quad
if {![info exists ::env(WIU_PARTITION_VIEWS)]} {
  set design(partition_views) $root/build/wiu5_quad/views
}

# clock tree
# The tree clocked u_quad0 and u_quad1 31.4 and 30.4 ps before the spine's mean at the slow corner in
# flat run f19, against 30 ps allowed and 17.3 and 15.5 ps for the southern two, so their clock pins
# get a buffer of about 15 ps.
set design(partition_clock_buffers) {u_quad0 BUFx4_ASAP7_75t_L u_quad1 BUFx4_ASAP7_75t_L}

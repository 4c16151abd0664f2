# wiu5: settings of the five-collector unit top's physical flow. The top runs the stage scripts of
# flow/wiu, whose setup.tcl sources this file (WIU_SETTINGS); what is not set here is the 1.x top's.

set design(name) wiu5
set design(partition) wiu5_quad
if {![info exists ::env(WIU_PARTITION_VIEWS)]} {
  set design(partition_views) $root/build/wiu5_quad/views
}

# wiu5_quad: settings of the five-collector partition's physical flow. The partition runs the stage
# scripts of flow/wiu_quad, whose setup.tcl sources this file last (WIU_QUAD_SETTINGS); what is not
# set here is the 1.x partition's.

set design(name) wiu5_quad

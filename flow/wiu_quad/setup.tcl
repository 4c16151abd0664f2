# wiu_quad: settings of the partition's physical flow

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/lib/setup.tcl

set design(name) wiu_quad
set design(build) $root/build/wiu_quad
set design(netlist) $root/build/wiu_quad/synth/synth.v
set design(sdc) $root/constraints/wiu_quad.sdc
# The flow mode leaves scan_en free, so hold is repaired on the shift paths too.
set design(sdc_vars) {WIU_MODE flow}
if {[info exists ::env(WIU_QUAD_NETLIST)]} {
  set design(netlist) $::env(WIU_QUAD_NETLIST)
}
if {[info exists ::env(WIU_QUAD_SDC)]} {
  set design(sdc) $::env(WIU_QUAD_SDC)
}
if {[info exists ::env(WIU_QUAD_BUILD)]} {
  set design(build) $::env(WIU_QUAD_BUILD)
}

# Runs repeat exactly only at a fixed thread count.
set design(threads) 4

set design(vts) {L SL}
set design(macros) {fakeregfile_128x64 fakeregfile_32x46}
set design(rf_macro) fakeregfile_128x64
set design(list_macro) fakeregfile_32x46
set design(slices) 4
set design(banks) 8

# floorplan
set design(utilization) 0.62
set design(core_margin) 2.16
set design(outline_step) 2.16
set design(macro_step_x) 0.432
set design(macro_step_y) 2.16
set design(macro_halo) 1.08
set design(channel) 16.2
set design(east_band) 10.8
set design(tap_distance) 25

# pins
set design(pin_layers) {M4 M6}
set design(west_ports) {clk rst_n ib_* wc_* scan_*}
set design(east_ports) {dsp_* wb_* br_*}
set design(middle_band) 16.0

# routing
set design(min_layer) M2
set design(min_clock_layer) M4
set design(max_layer) M6

# routing fill of each Vt, largest first
set design(fill) {}
foreach vt $design(vts) {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend design(fill) ${cell}_ASAP7_75t_$vt
  }
}

# scan
set design(scan_chains) 16
set design(scan_enable) scan_en
set design(scan_in) scan_in
set design(scan_out) scan_out
set design(scan_avoid) {u_sync.*stage1}

# placement
set design(density) 0.62
set design(port_buffer) BUFx4_ASAP7_75t_L
set design(slvt_limit) 25.0

# clock tree
set design(clock_root) BUFx12f_ASAP7_75t_L
set design(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set design(clock_skew) 50
set design(hold_margin) 5

# A derivative of the partition (the five-collector wiu5_quad) runs these stage scripts with its own
# settings file, sourced last, which names the level and changes what differs from these.
if {[info exists ::env(WIU_QUAD_SETTINGS)]} {
  source $::env(WIU_QUAD_SETTINGS)
}

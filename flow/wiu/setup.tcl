# wiu: settings of the unit top's physical flow

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/lib/setup.tcl
source $root/flow/wiu/query.tcl
source $root/flow/wiu/scan.tcl

set design(name) wiu
set design(build) $root/build/wiu
set design(netlist) $root/build/wiu/synth/synth.v
set design(sdc) $root/constraints/wiu.sdc
# The flow mode leaves scan_en free, so hold is repaired on the shift paths too.
set design(sdc_vars) {WIU_MODE flow}
foreach {key variable} {build WIU_BUILD netlist WIU_NETLIST sdc WIU_SDC} {
  if {[info exists ::env($variable)]} {
    set design($key) [file normalize $::env($variable)]
  }
}

# Runs repeat exactly only at a fixed thread count.
set design(threads) 4

set design(vts) {L SL}
set design(macros) {fakeregfile_64x64 fakeram7_64x28}
set design(buffer_macro) fakeregfile_64x64
set design(table_macro) fakeram7_64x28

# Hardened partition: its abstract and its timing view of each corner
set design(partition) wiu_quad
set design(partition_views) $root/build/wiu_quad/views
if {[info exists ::env(WIU_PARTITION_VIEWS)]} {
  set design(partition_views) [file normalize $::env(WIU_PARTITION_VIEWS)]
}

# floorplan
set design(strip_width) 5.0
set design(core_margin) 0.54
set design(stack_margin) 1.92
set design(least_channel) 8.0
set design(most_channel) 12.0
set design(track_step) 0.192
set design(macro_step) 0.432
set design(macro_halo) 1.0
set design(buffer_gap) 6.0
set design(spine_utilization) 0.40
set design(tap_distance) 25

# routing
set design(min_layer) M2
set design(min_clock_layer) M4
set design(max_layer) M7

# scan: the top's own chains, one of which holds the cfg_clk flops alone
set design(scan_chains) 8
set design(scan_enable) scan_en
set design(scan_in) scan_in
set design(scan_out) scan_out
set design(scan_avoid) {u_.*sync.*stage1}
set design(scan_domains) {{clk {0 1 2 3 4 5 6}} {cfg_clk {7}}}

# placement
set design(density) 0.60
set design(port_buffer) BUFx4_ASAP7_75t_L

# routing fill, largest first, in each Vt so that the implant rows stay whole
set design(fill) {}
foreach vt $design(vts) {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend design(fill) ${cell}_ASAP7_75t_$vt
  }
}

# clock tree
set design(clock_root) BUFx12f_ASAP7_75t_L
set design(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set design(clock_skew) 40
set design(hold_margin) 5

# Input ports and partition inputs need some 50 ps of hold delay each
# against the mean arrival, 3,000 pins and more. The kit's delay cells,
# which its pattern for weak cells bars, do that in less area than
# buffers. They are let in for hold repair alone, so that no port buffer
# is sized down to one.
set design(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Setup slack kept in hand at the clock tree and global routes, since the
# extracted routes come out slower than their estimates
set design(route_setup_margin) 15

# A derivative of the unit (the five-collector wiu5) runs these stage scripts with its own settings
# file, sourced here, which names the level and its partition and changes what differs from these.
if {[info exists ::env(WIU_SETTINGS)]} {
  source $::env(WIU_SETTINGS)
}

# open_top corners ?previous?: as open_stage, with the partition's abstract and timing views read
# between the kit and the design. A corner without a view leaves the partition's paths untimed.
proc open_top {corners {previous {}}} {
  global design kit
  set_thread_count $design(threads)
  read_kit $corners $design(vts) $design(macros)
  read_lef $design(partition_views)/$design(partition).lef
  foreach corner $corners {
    set view $design(partition_views)/$design(partition)_$corner.lib
    if {![file exists $view]} {
      puts "wiu: no $corner timing view of $design(partition), so paths into and out of the partitions are not timed"
    } elseif {[llength $corners] == 1} {
      read_liberty $view
    } else {
      read_liberty -corner $corner $view
    }
  }
  if {$previous eq ""} {
    read_verilog $design(netlist)
    link_design $design(name)
  } else {
    read_db $design(build)/$previous.odb
  }
  dict for {name value} $design(sdc_vars) {
    set ::$name $value
  }
  read_sdc $design(sdc)
  source $kit(rc)
  set_dont_use $kit(dont_use)
  if {$previous ne ""} {
    set_layers
  }
  file mkdir $design(build)/reports
}

# Session setup shared by every level: library, threads and stage settings

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/kit.tcl
source $flow_lib/util.tcl
source $flow_lib/scan.tcl

# open_stage corners ?previous?: pins threads, reads the kit, the netlist or the previous stage's database, and the SDC
proc open_stage {corners {previous {}}} {
  global design kit
  set_thread_count $design(threads)
  read_kit $corners $design(vts) $design(macros)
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

# set_layers: the routing layers of the design, once tracks exist
proc set_layers {} {
  global design
  set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(min_clock_layer)-$design(max_layer)
}

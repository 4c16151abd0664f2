# wiu unit top constraints (ps, fF)

# Settings, from a Tcl global or the environment
proc wiu_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# The flow mode times the functional clocks with scan_en left free, so that
# layout also repairs hold on the scan paths.
set wiu_mode [wiu_setting WIU_MODE func]
if {$wiu_mode ni {func shift flow}} {
  error "wiu.sdc: unknown mode $wiu_mode"
}
set wiu_tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clocks
if {$wiu_mode eq "shift"} {
  set clk_period 10000
  set cfg_period 10000
} else {
  set clk_period 851
  set cfg_period 3333
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]
if {$wiu_tree} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The instruction buffers and the warp table have only a typical view, which
# stands in at every corner, so their own delays carry 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Test mode
if {$wiu_mode eq "shift"} {
  # Scan shift: scan_en high selects every flop's scan input.
  set_case_analysis 1 [get_ports scan_en]
}
if {$wiu_mode eq "func"} {
  # Functional mode: scan_en low, so no path runs through a scan input.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# Asynchronous resets
# Each reset pin feeds only the first stage of a two-flop synchronizer in its
# own domain. The bound keeps the wire to that stage within one core period.
set_max_delay 851 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The reset pins switch at any time, so hold at the first stage means nothing.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Chain 7 holds the cfg_clk flops alone, so its scan ports go with cfg_clk.
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set cfg_scan_inputs [get_ports {scan_in[7]}]
set cfg_scan_outputs [get_ports {scan_out[7]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name ni {rst_n scan_in[7]} && ![string match {cfg_*} $name]} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_name $port]
  if {$name ne "scan_out[7]" && ![string match {cfg_*} $name]} {
    lappend core_outputs $port
  }
}

if {$wiu_mode eq "shift"} {
  set shift_budget [expr {0.3 * $clk_period}]
  set_input_delay {*}$core_outside -max $shift_budget $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max $shift_budget $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs
  set_input_delay {*}$cfg_outside -max $shift_budget [concat $cfg_inputs $cfg_scan_inputs]
  set_input_delay {*}$cfg_outside -min 0 [concat $cfg_inputs $cfg_scan_inputs]
  set_output_delay {*}$cfg_outside -max $shift_budget [concat $cfg_outputs $cfg_scan_outputs]
  set_output_delay {*}$cfg_outside -min 0 [concat $cfg_outputs $cfg_scan_outputs]
} else {
  # Front end, west edge
  set intake_inputs [get_ports {fe_valid* fe_op* fe_warp*}]
  set front_end_outputs [get_ports {fe_credit* fe_redirect*}]
  set_input_delay {*}$core_outside -max 300 $intake_inputs
  set_input_delay {*}$core_outside -min 0 $intake_inputs
  set_output_delay {*}$core_outside -max 340 $front_end_outputs
  set_output_delay {*}$core_outside -min 0 $front_end_outputs

  # Lanes, east edge
  set dispatch_outputs [get_ports {dsp_valid* dsp_op* dsp_operand*}]
  set writeback_inputs [get_ports {wb_valid* wb_reg* wb_mask* wb_data*}]
  set branch_inputs [get_ports {br_valid* br_warp* br_taken* br_target*}]
  set_output_delay {*}$core_outside -max 340 $dispatch_outputs
  set_output_delay {*}$core_outside -min 0 $dispatch_outputs
  set_input_delay {*}$core_outside -max 380 $writeback_inputs
  set_input_delay {*}$core_outside -min 0 $writeback_inputs
  set_input_delay {*}$core_outside -max 400 $branch_inputs
  set_input_delay {*}$core_outside -min 0 $branch_inputs

  # Configuration port, half the cfg_clk period each way
  set cfg_budget [expr {0.5 * $cfg_period}]
  set_input_delay {*}$cfg_outside -max $cfg_budget $cfg_inputs
  set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
  set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
  set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

  # Scan ports carry no function here, but the last flop of each chain still
  # drives its scan_out pin, so they keep 30% of their clock's period as in shift.
  set scan_inputs {}
  foreach port [get_ports {scan_en scan_in*}] {
    if {[get_name $port] ne "scan_in[7]"} {
      lappend scan_inputs $port
    }
  }
  set scan_outputs {}
  foreach port [get_ports {scan_out*}] {
    if {[get_name $port] ne "scan_out[7]"} {
      lappend scan_outputs $port
    }
  }
  set core_scan_budget [expr {0.3 * $clk_period}]
  set cfg_scan_budget [expr {0.3 * $cfg_period}]
  set_input_delay {*}$core_outside -max $core_scan_budget $scan_inputs
  set_input_delay {*}$core_outside -min 0 $scan_inputs
  set_output_delay {*}$core_outside -max $core_scan_budget $scan_outputs
  set_output_delay {*}$core_outside -min 0 $scan_outputs
  set_input_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_scan_inputs
  set_input_delay {*}$cfg_outside -min 0 $cfg_scan_inputs
  set_output_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_scan_outputs
  set_output_delay {*}$cfg_outside -min 0 $cfg_scan_outputs

  if {$wiu_mode eq "flow"} {
    # scan_en is free in the flow mode only, so that hold is repaired on the
    # shift paths. It is a static test pin: it settles before the shift or
    # capture clocks start and stays until they stop, and the sign-off's
    # shift mode runs both clocks at 10 ns. Its tree reaches the flops of
    # both clocks, so it is timed in each domain as that domain's scan port,
    # like scan_in[7], and the copy launched by one clock into the other
    # clock's flops is not timed: that pair stands for no transfer.
    set_input_delay {*}$cfg_outside -max $cfg_scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
    # scan_en from clk's copy into the cfg_clk flops: static pin, see above.
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
    # scan_en from cfg_clk's copy into the clk flops: static pin, see above.
    set_false_path -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks clk]
  }
}

# Clock domain crossings, in every mode
# clk and cfg_clk are asynchronous. Every signal between them passes a
# two-flop synchronizer, or is held stable by the handshake from before its
# qualifier is synchronized until after it is taken, so a bound of one core
# period on the path is enough and hold has no meaning. Shift keeps the
# clocks apart too, because no chain mixes them and the scan flops' data pins
# still see the functional paths between them.
set_max_delay 851 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Reverse direction, for the acknowledge and the read data.
set_max_delay 851 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold check between the asynchronous clocks, as above.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# No hold check between the asynchronous clocks, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

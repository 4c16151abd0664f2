# wiu5_quad partition constraints (ps, fF): the five-collector derivative, with the port budgets of its
# own rebudget after flat run f16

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

# The flow mode times the functional clock with scan_en left free, so that
# layout also repairs hold on the scan paths. WIU_VIEW = 1 drops the port
# drivers, which would otherwise be counted into every arc of a timing view.
set wiu_mode [wiu_setting WIU_MODE func]
if {$wiu_mode ni {func shift flow}} {
  error "wiu5_quad.sdc: unknown mode $wiu_mode"
}
set wiu_view [wiu_setting WIU_VIEW 0]
set wiu_tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clock
if {$wiu_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 851
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$wiu_tree} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file and list macros have only a typical view, which stands in
# at every corner, so their own delays carry 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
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
if {!$wiu_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

if {$wiu_mode eq "shift"} {
  set shift_budget [expr {0.3 * $clk_period}]
  set_input_delay {*}$outside -max $shift_budget $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max $shift_budget [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Spine, west edge. The launch, release and scan inputs leave spine registers at mid-height, and
  # the top's share of their hop was short by up to 48 ps in f16 while the partition had 300 ps to
  # spare, so the top takes most of it. rst_n has a budget of its own.
  set refill_inputs [get_ports {ib_valid* ib_warp* ib_op*}]
  set control_inputs [get_ports {wc_launch* wc_release* scan_in*}]
  set reset_input [get_ports rst_n]
  set scan_enable [get_ports scan_en]
  set spine_outputs [get_ports {wc_redirect* wc_barrier* wc_exit* wc_error*}]
  set scan_outputs [get_ports {scan_out*}]
  set_input_delay {*}$outside -max 340 $refill_inputs
  set_input_delay {*}$outside -min 0 $refill_inputs
  set_input_delay {*}$outside -max 445 $control_inputs
  set_input_delay {*}$outside -min 0 $control_inputs
  set_input_delay {*}$outside -max 275 $reset_input
  set_input_delay {*}$outside -min 0 $reset_input

  # The flow leaves scan_en free, so that hold is repaired on the shift paths, and its tree to every
  # flop keeps the 1.x budget.
  set_input_delay {*}$outside -max 270 $scan_enable
  set_input_delay {*}$outside -min 0 $scan_enable
  set_output_delay {*}$outside -max 380 $spine_outputs
  set_output_delay {*}$outside -min 0 $spine_outputs
  set_output_delay {*}$outside -max 535 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs

  # The freed-slot credit leaves a register here, and the spine still has to
  # select the warp and meet the buffer macro's address setup in the same
  # cycle, so the spine takes most of this hop. Its count and pointer sums no
  # longer wait for the credit, which gives back 45 ps to the partition.
  set credit_outputs [get_ports {ib_free*}]
  set_output_delay {*}$outside -max 620 $credit_outputs
  set_output_delay {*}$outside -min 0 $credit_outputs

  # Lanes, east edge
  set dispatch_outputs [get_ports {dsp_valid* dsp_op* dsp_operand*}]
  set writeback_inputs [get_ports {wb_valid* wb_reg* wb_mask* wb_data*}]
  set branch_inputs [get_ports {br_valid* br_warp* br_taken* br_target*}]
  set_output_delay {*}$outside -max 450 $dispatch_outputs
  set_output_delay {*}$outside -min 0 $dispatch_outputs
  # The writeback inputs end in flops at the pins. At 545 ps the data's flops
  # beside the farthest slice missed by 4.1 ps (dq3), so the partition keeps
  # 346 ps and the top 100 ps of the hop.
  set_input_delay {*}$outside -max 480 $writeback_inputs
  set_input_delay {*}$outside -min 0 $writeback_inputs
  set_input_delay {*}$outside -max 495 $branch_inputs
  set_input_delay {*}$outside -min 0 $branch_inputs
}

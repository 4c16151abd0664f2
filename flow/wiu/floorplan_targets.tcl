# wiu floorplan and scan targets, for the floorplan check (read as settings, not sourced by the flow)

# The block implementation specification, Targets and Floorplan
set design(scan_chains) 8
set design(most_channel) 12.0
set design(max_layer) M7
set design(max_supply_layer) M9
set design(pin_layers) {M4 M6}

# The plan, Floorplan and Clock, power and scan
set design(partitions) {u_quad0 u_quad1 u_quad2 u_quad3}
set design(partition_orient) N
set design(buffer_macro) fakeregfile_64x64
set design(buffer_orient) FN
set design(buffers_per_partition) 2
set design(strip_width) 5.0
set design(west_ports) {clk cfg_clk rst_n cfg_rst_n fe_* cfg_* scan_*}
set design(east_ports) {dsp_* wb_* br_*}
set design(clock_ports) {clk cfg_clk rst_n cfg_rst_n}
set design(bump_pitch) 40.0

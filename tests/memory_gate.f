rtl/wiu_clock_gate.sv
rtl/wiu_rf_ram.sv
rtl/wiu_list_ram.sv
rtl/wiu_ib_ram.sv
rtl/wiu_warp_ram.sv
sim/cells/ICGx1_ASAP7_75t_L.sv
sim/macros/fakeram7_64x28.sv
sim/macros/fakeregfile_128x64.sv
sim/macros/fakeregfile_32x46.sv
sim/macros/fakeregfile_64x64.sv
tests/memory_gate_tb.sv

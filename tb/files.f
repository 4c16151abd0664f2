-y rtl
-y sim/macros
-y sim/cells
+libext+.sv
tb/wiu_tb_pkg.sv
tb/wiu_tb_front_end.sv
tb/wiu_tb_lanes.sv
tb/wiu_tb_cfg_master.sv
tb/wiu_tb_checks.sv
tb/wiu_tb.sv

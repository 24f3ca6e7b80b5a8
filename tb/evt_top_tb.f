model/evt_ref_pkg.sv
tb/evt_top_tb.sv

tb/hiz_ref_pkg.sv
tb/euphorbia_hiz_tb.sv

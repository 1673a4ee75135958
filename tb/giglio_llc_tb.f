tb/llc_tb_pkg.sv
tb/llc_ref_model.sv
tb/llc_mesh_stop.sv
tb/llc_bank_model.sv
tb/llc_bus_stream.sv
tb/giglio_llc_tb.sv

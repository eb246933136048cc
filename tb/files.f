+incdir+tb
tb/cpb_stim_pkg.sv
tb/cpb_ref_pkg.sv
tb/cpb_tb.sv

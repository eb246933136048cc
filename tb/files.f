+incdir+tb
+define+CPB_PROBES
tb/cpb_stim_pkg.sv
tb/cpb_ref_pkg.sv
tb/cpb_probes.sv
tb/cpb_tb.sv

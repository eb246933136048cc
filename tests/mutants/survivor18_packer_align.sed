# Survivor 18 of the sign-off's mutant draw: rtl/cpb_packer_align.sv:38, u_packer.u_align.unit_back[0] stuck at 0
# in 'unit_back > 2'd1'. A two-bit value is above 1 exactly when its bit 1 is set, so bit 0 is never read there.
# file: rtl/cpb_packer_align.sv
s/^    if (unit_back > 2'd1) begin$/    if ({unit_back[1], 1'b0} > 2'd1) begin/

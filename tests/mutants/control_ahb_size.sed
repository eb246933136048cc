# Control for the mutant equivalence check: rtl/cpb_ahb.sv with the alignment term left out of size_error, so a
# word access at an address that is not a multiple of 4 no longer gets the error response. This changes hresp,
# so the check must find a difference.
# file: rtl/cpb_ahb.sv
s/^  assign size_error = (hsize != 3'd2) | (haddr\[1:0\] != 2'd0);$/  assign size_error = (hsize != 3'd2);/

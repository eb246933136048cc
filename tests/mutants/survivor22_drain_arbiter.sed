# Survivor 22 of the sign-off's mutant draw: rtl/cpb_drain_arbiter.sv:16, request[0] stuck at 0 in
# 'request & above'. above = ~((last << 1) - 1) always has bit 0 clear: last << 1 is even, so the difference is
# odd, and its complement even. masked[0] is therefore 0 whatever request[0] holds.
# file: rtl/cpb_drain_arbiter.sv
s/^  assign masked = request & above;$/  assign masked = {request[WIDTH-1:1], 1'b0} \& above;/

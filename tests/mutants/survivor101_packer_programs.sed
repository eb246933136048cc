# Control survivor 101 of the sign-off's mutant draw, which it places at rtl/cpb_packer_programs.sv:181: the
# dropping flag that the lookup gives when fetch_program names none of the programs turns from 1 to 0. Only a tag
# of PROGRAMS or more reaches that default, and the ingress drops such a packet while the parser passes only beats
# of an enabled program. The equivalence check gives no answer for it (runs/mutant_survivors.rst), so it is in
# neither list of tools/mutants.mk.
# file: rtl/cpb_packer_programs.sv
s/^    fetch_discarding = 1'b1;$/    fetch_discarding = 1'b0;/

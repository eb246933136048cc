# Functional mode with the clock-path slew limit lowered to 40.5 ps, between the worst ungated pin (39.8 ps) and
# the worst pin behind a clock gate (41.7 ps) of the base layout at TT, so that only gated pins are over
source constraints/func.sdc
set_max_transition -clock_path 40.5 [all_clocks]

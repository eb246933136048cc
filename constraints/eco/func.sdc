# cpb functional mode after the drain pin move (ps, fF)
source constraints/func.sdc

# Budgets of the moved memory writer
# Only the ingress inputs and the drain outputs get longer budgets. in_ready and drain_ready keep the base's 340 ps,
# so the two delays are set again here on the same reference, which replaces the base value for those ports alone.
set ingress_budget 425
set drain_budget 443
set_input_delay {*}$core_reference -max $ingress_budget $ingress_inputs
set_output_delay {*}$core_reference -max $drain_budget $drain_outputs

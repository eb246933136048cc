# cpb scan shift mode (ps, fF): every clock comes from the tester at 100 MHz

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name stc_clk -period 10000 [get_ports stc_clk]

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Budgets: a fifth of the tester period on every port
set ingress_budget 2000
set drain_budget 2000
set event_budget 2000
set ahb_budget 2000
set scan_budget(core_clk) 2000
set scan_budget(hclk) 2000
set scan_budget(stc_clk) 2000

source constraints/cpb_common.sdc
